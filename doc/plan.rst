Fersmite-PNT specification
===========================

Fersmite-PNT measures the relative phase of the four band LOs of one acquisition channel and
removes it from the bands before they are recombined. Each band channelizer sends blocks of 512
frequency bins over its own source-synchronous lane. Adjacent bands share 32 crossover bins: the
last 32 bins of the lower band's block are the first 32 of the upper band's. Once per block we
correlate each crossover pair, turn the three correlations into phase measurements with one
shared CORDIC, smooth each crossover phase with its own Kalman filter and sum the smoothed
crossover phases into a phase for each band. Bands 1 to 3 are then rotated by the negative of
their phase. Band 0 is the reference and is only delayed, so all four bands leave aligned and at
one fixed latency.

The block is built flat as level ``pnt`` (top module ``pnt``) in ASAP7 at 1.0625 GHz. One layout
serves two speed grades: 1.0625 GHz, and a faster grade at 1.1875 GHz for the channel's faster
product, in which core_clk and the four forwarded clocks run at 842.1 ps. It holds about 50,000
placed cells and 11 SRAM macros. What is seen at the ports and registers is in
:doc:`interface`. Each unit has its own description under ``doc/units/``, which fixes every
format and rounding. The reference model in ``model/`` follows those descriptions bit for bit.

.. toctree::
   :maxdepth: 1

   interface
   integration
   units/lanes
   units/correlator
   units/cordic
   units/smoother
   units/buffer
   units/rotator
   design_review

Clocks and modes
----------------

=============== ============================ ========================= ============================================
Clock           Period                       Enters                    Drives
=============== ============================ ========================= ============================================
``core_clk``    941.18 ps (1.0625 GHz),      south edge, southeast     FIFO read sides and everything after them
                842.1 ps (1.1875 GHz)        corner
``fwd_clk0..3`` as core_clk                  west edge, centred in     the lane's capture column, FIFO storage,
                                             its lane                  write pointer and read-pointer synchronizer
``apb_clk``     8 ns (125 MHz)               north edge                the APB side of the register file
=============== ============================ ========================= ============================================

The forwarded clocks share the channel's reference, but their phase is unknown and drifts, so all
six clocks are treated as unrelated. Every crossing is a two-flop synchronizer (``pnt_sync``), a
Gray pointer through one, or data that is held stable while a synchronized request is open.

The two grades differ only in that period. Each has its own func constraints
(``constraints/pnt_func.sdc`` and ``constraints/pnt_fast_func.sdc``, the second written from the
first by ``scripts/fast_grade.py``), in which the receive window's late edge (the period less
200 ps), the reset bound (one cycle) and the crossing bound (600 ps, 560 ps at the faster grade,
two thirds of a cycle) follow the period. The layout is closed at the faster grade.

There are two modes. In ``func`` every clock runs at its period and ``scan_en`` is 0. In ``shift``
every clock runs at 10 ns (100 MHz) and ``scan_en`` is 1. Scan is full scan with 16 chains, and a
chain never leaves its clock domain, so no lockup latches are needed. Chains 0 to 3 hold the
forwarded-clock registers of lanes 0 to 3, chain 4 the APB side of the register file and chains 5
to 15 every core_clk register, the lanes' read sides included, balanced by length. The chains are
stitched by location after global placement and ordered again in the clock-tree stage, once each
register's clock arrival is known (Clock trees).

Every group of registers that takes a new value in fewer than half of the cycles of a block is
clocked through ``pnt_clock_gate``, the kit's integrated clock gate, with ``scan_en`` on its test
enable so that scan shift reaches every register. A gate's enable is exactly the load condition of
its group, with the group's synchronous reset added where it has one, and is formed from registers
of the gate's own clock. The registers behind a gate keep no load condition of their own, so an
enable stuck at 0 always changes what the block does. An enable stuck at 1 shows in the outputs for
most gates, but not for eleven of the smoother's (the four multiplier stages, the two NOISE_N0
stages and five temporaries), whose extra loads write a value that nothing reads or the value
already held. Those show only in the count of gated clock edges. We gate this way because a
register draws most of its power from its clock pin whether it loads or not: in release 1.0 the
registers took 7.68 mW and the clock network 4.00 mW of the 15.03 mW of standard-cell power at SS
with the workload's activity.

=================  ==========================================================  =====  ==========
Unit               Gated groups                                                Gates  Registers
=================  ==========================================================  =====  ==========
Receive lanes      each FIFO word, opened by its write (forwarded clock)        64     2,112
Smoother           filter state per crossover, temporaries, NOISE_N0 stages,   45     1,603
                   multiplier stages, divider, measurements, output tags
CORDIC             x and y, z, vectoring results, rotation results             4      137
Rotators           shadow and live coefficient pairs                           6      144
Register file      status snapshot, collected errors, smoother settings        3      558
Correlators        stages, accumulators, results, store read data              24     1,626
Block buffers      assembly fields, holding register, read data, output bin    28     2,084
=================  ==========================================================  =====  ==========

The unit descriptions give each gate's enable and load share. The register file has none, so its
three gates are listed here: the core side's status snapshot (410 registers from release 1.2, 409
before) opens on its load, one
cycle after a snapshot is decided, the collected error bits (20) on a snapshot or an error pulse,
and the smoother's four settings (128) on the commit's load a cycle after the smoother takes them.
The last two open with the core reset as well; the snapshot has no reset. Registers that load in
most cycles stay on the free clock, and so do groups of fewer than 8 registers (the commit side's
``cfg_shift``, ``cfg_rotate_enable`` and ``block_tag``, the CORDIC's ``held_shift`` and the
smoother's ``rd_block``), and so does the rotators' next coefficient pair, whose gate needed a
register of its own. The capture columns, the synchronizers, the reset sequencers and the port
registers of the east outputs and of APB stay free too, because gating them would move a port's
timing or a crossing. The APB side of the
register file is not gated either: its settings load from the APB pins, and its status copy is the
far end of a crossing. By the rule of about 1.2 uW of clock pin and tree power per register and
idle cycle, the 125 gates added in release 1.1 save at most about 5.4 mW, less their own clock
power, where 2.3 mW must go to bring the standard cells to 12.75 mW. That rule counts an even share
of the whole clock network per register, trunk included, so it is an upper bound; the release 1.1
power run gives the real figure.

The clock pin of each SRAM macro is gated as well, in its wrapper, by ``read | write``, which is the
macro's own ``ce_in``. The kit's Liberty charges a macro the same energy for every clock edge,
enabled or not, about 3.0 mW per macro at the full clock and 33.0 mW for all 11. In the sustained
workload a buffer macro is accessed in one cycle of four and a correlator store in 64 cycles of 512,
so the 11 gates take away about 26 mW of the macros' Liberty power. The figure is an estimate,
because the macros' views are typical only. The stated power per macro that the IR-drop analysis
adds is unchanged. A gated macro's output holds from a read to its next access, and every wrapper
takes the read data only at the edge after the read.

Data flow
---------

============================================= ===================== =============== ====== ==============
Unit                                          Module                Domain          Count  Planned cells
============================================= ===================== =============== ====== ==============
Receive lane: capture column, 16 x 33 FIFO    ``pnt_rx_lane``       fwd_clk, core   4      1,400 each
Aligner: block alignment, lockstep read       ``pnt_align``         core_clk        1      300
Crossover correlator with its 32x46 store     ``pnt_xcorr``         core_clk        3      3,300 each
CORDIC, vectoring and rotation                ``pnt_cordic``        core_clk        1      1,500
Smoother: three Kalman filters, block         ``pnt_smoother``      core_clk        1      5,000
schedule
Block buffer with two 256x128                 ``pnt_block_buffer``  core_clk        4      1,200 each
Rotator                                       ``pnt_rotator``       core_clk        3      2,300 each
Band 0 delay and east output registers        ``pnt_output``        core_clk        1      500
APB register file, commit and status          ``pnt_regs``          apb_clk, core   1      2,500
Reset synchronizers and lane sequencers       ``pnt_reset``         all             1      300
============================================= ===================== =============== ====== ==============

SRAMs, clock gates and synchronizers sit behind the wrappers ``pnt_sram_256x128``,
``pnt_sram_32x46``, ``pnt_clock_gate`` and ``pnt_sync``. The kit's simulation models of both SRAMs
OR each write into the old word, which breaks every reuse of a word. The project therefore keeps
its own behavioural model of each macro in ``tb/models/``, with the kit's name and ports, a plain
overwrite, a one-cycle read and unknown read data in any cycle after which no read was made. Every
SRAM input and output is registered.

Bins move through the core in lockstep. The aligner presents one bin of each band in every cycle
in which all four FIFOs hold one (``in_valid``), with its index in the block. A gap on one lane
stalls all four. The correlators, the block buffers and the block schedule all count on this
index, never on cycle counts, so an input stall never shifts their work.

Number formats
--------------

============================== ================================================================
Quantity                       Format
============================== ================================================================
Input bin                      ``{I[15:0], Q[15:0]}``, two's complement
Crossover bin in a correlator  I and Q rounded to 10 bits after a programmable shift
                               (``CORR_SHIFT``), saturated
Correlation                    two 26-bit sums of conj(a)·b, two 25-bit powers, a 6-bit count
Angle                          unsigned fraction of a turn, 16 bits from the CORDIC, 24 bits in
                               the smoother
Coefficient                    ``COEF_WIDTH`` bits signed (12 here), 1.0 = 2^(COEF_WIDTH-2)
Output bin                     ``{I[16:0], Q[16:0]}``, two's complement
============================== ================================================================

The angle of conj(a)·b, with a the lower band's bin and b the upper band's, is the upper LO's
phase less the lower's. With band 0 at 0 and band 1 at +0.1 turn, correlator 0 measures +0.1 turn,
θ1 is +0.1 turn and band 1 is rotated back by 0.1 turn, by the coefficient (cos θ1, −sin θ1).

The coefficient width is the design's sizing parameter (``COEF_WIDTH`` in ``rtl/pnt_pkg.sv``). It
may be set from 10 to 14 bits without any change in throughput.

Block schedule and latency
--------------------------

Time 0 of block m (T0) is the cycle in which the aligner presents bin 511 of block m. The FIFO
read of that bin is one cycle earlier. From T0 a fixed schedule runs, whatever the input does:

=========== =========================================================================
Cycles      Step
=========== =========================================================================
0 to 8      correlator tails; results held from cycle 8
8, 28, 48   vectoring of crossovers 0, 1 and 2 (20 cycles each)
28, 76, 124 smoother updates 0, 1 and 2 with the measurement of block m (48 cycles each)
76, 124,    rotation for bands 1, 2 and 3, each after its own update (20 cycles each)
172
192         coefficients of block m−1 in the rotators' shadow registers
245         the block buffers start reading block m−1
255         first bin of block m−1 at the east pins
=========== =========================================================================

The update with the measurement of block m gives the one-block-lag smoothed phase of block m−1,
so block m−1 is the one that leaves after T0(m). The latency L is 256 cycles from the FIFO read of
bin 511 of block m to ``out_sob`` of block m−1 at the east pins. That is 32 cycles under the
288-cycle limit of the Fersmite-PNT requirements (Targets), and 63 cycles after the last rotation
ends (cycle 192). The fully serial sum of the steps, with six cycles for the coefficient load, the
rotator and the output register and one from the FIFO read to time 0, is 1 + 8 + 3 x 20 + 3 x 48
+ 3 x 20 + 6 = 279 cycles, so even a schedule with no overlap would stay under the limit.

The schedule counts cycles, so it holds at both grades. At 1.1875 GHz the latency of 256 cycles is
215.6 ns, against 240.9 ns at 1.0625 GHz. The serial chain of one block, with its room against the
288-cycle limit, is:

=============================== ====== ========================================================
Step                            Cycles Where a further pipeline stage would go
=============================== ====== ========================================================
correlator tails                8      results held from cycle 8 (a stage moves that to 9)
vectoring, 3 passes             60     20-cycle passes (a stage in the y adders adds 1 a pass)
smoother updates, 3             144    48 steps each, the divider's 12 cycles twice in each
rotation, 3 passes              60     as vectoring
coefficient load, rotator,      6      ``ROTATOR_LATENCY`` (3) and ``OUTPUT_LATENCY`` in
output register                        ``rtl/pnt_pkg.sv``; the buffers' read start follows them
FIFO read to time 0             1
total, serial                   279    9 cycles under 288
as scheduled, overlapped        256    32 cycles under 288, 53 idle between cycle 192 and 245
=============================== ====== ========================================================

The release 1.2 RTL, placed with the faster grade's constraints, missed by 22 ps at placement on
one group of endpoints only, the divider's remainder loop. Its radix-4 step of three trial
subtractions and a four-way select cannot be cut without doubling the divider's 12 cycles, and
with two divides in each update that would make an update 72 cycles and end the last rotation at
cycle 264, after the buffers start reading. The layout's repair closes that loop. Routed, the worst
class was the rotators' products, which took the buffer's start of block and the coefficient
select into a 16 x 12 multiply. Release 2.0 therefore adds one stage, the rotators' operand
registers, and the buffers start reading one cycle earlier, so the latency stays at 256 cycles.
Run 17 gives the figures before and after.

An output block is 512 cycles without a gap. The next one starts 256 cycles after the following
block's T0, which is never before the previous output has ended, because a block takes at least
512 cycles to arrive. The block buffers hold four blocks per band: while block n is read, block
n+1 waits and blocks n+2 and n+3 are written.

The first block after lock (m0) restarts the filters. Block m0 is output after T0(m0+1), and
nothing before it is. Once the following block of a block has reached T0 while locked, that block
is output in full, and a later loss of lock cancels nothing already scheduled. A block cut short by
a loss of lock is never output, and neither is the block before it.

Configuration
-------------

Software writes the settings over APB and then writes ``COMMIT``. The commit crosses to the core,
where each unit takes the new settings when it starts work on the first block after the commit
lands: the correlators at that block's start, the CORDIC and smoother at that block's T0 (the end
of the first block correlated with them) and the rotators at that block's output start. So every
block is correlated, filtered and rotated with one set of settings. A commit is acknowledged only
once the rotators have taken it, and until then a second commit is refused. While unlocked, a
commit takes effect at once in every unit, but only once no block is being output. The details
are in :doc:`interface`.

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the south edge and pass through reset synchronizers into
the domains they reach. Every register uses a synchronous reset, and there is no asynchronous
reset anywhere, so the kit's scan flop without a reset pin serves every register. A port's logic
and the registers behind it share one internal reset signal, so no port accepts a transfer while
that signal is asserted.

A core reset resets the core domain and, through the lane sequencers, every lane. A lane reset (a
bit of ``LANE_RESET``) resets one lane. An APB reset returns the register file to its defaults and
leaves the core running on its committed configuration. After its own reset the core requests a
commit, so software never has to rewrite the registers. The sequencer steps and the lock rules
are in :doc:`units/lanes`.

The core also sees the APB reset pin through a synchronizer of its own. Where the two resets
overlap, the core reset lasts until the APB reset pin has been released, because until the APB
reset has acted the register file's flops can hold anything, a commit request among them. At
power-up both resets are asserted together, and the order of release is free (:doc:`interface`,
Overlapping resets).

Floorplan
---------

The die is a rectangle with the west and east edges long, 1.3 high for 1 wide. Utilization counts
standard cells after the scan swap, taps and macros over the core area. The core is that area over
0.53, inset in the die by about 2 um all round.

The macro area is fixed: eight 256x128 macros of 16.72 x 84 um (11,236 um²) and three 32x46 of
6.08 x 11.2 um (204 um²), 11,440 um² in all. With about 7,100 um² of cells and taps the core is
34,980 um², about 164 um wide and 214 um high. The first synthesis with scan flops fixes the
numbers, and the floorplan script computes them from the netlist.

::

            north: APB pins (east end)
   +--------+--------------------------------------+--------+
   | lane 0 |  B0a | ch0 | B0b  B1a | ch1 | B1b      | rot 1  |
   | corr 0 |   (north row, bands 0 and 1)          | APB    |
   | lane 1 +--------------------------------------+ out 0,1|
   | corr 1 |  central channel: CORDIC, smoother,   | rot 2  |
   | lane 2 |  core_clk trunk                       | out 2,3|
   | corr 2 +--------------------------------------+ rot 3  |
   | lane 3 |  B2a | ch2 | B2b  B3a | ch3 | B3b      | band 0 |
   |        |   (south row, bands 2 and 3)          | delay  |
   +--------+--------------------------------------+--------+
   west: rx lanes 0..3          south: scan, resets, core_clk (SE corner)

The middle is fixed at about 90 um: four macros of 16.72 um, two 10 um channels, a 1 um gap
between neighbouring pairs and a 1 um halo on each side. A macro's pins are all on its west edge,
so each band's pair faces a 10 um channel that holds its buffer controller, with the left macro
mirrored about its vertical axis and the right one unmirrored. No macro is rotated. The two rows
take 168 um of the core height and leave the central channel for the CORDIC, the smoother and the
core_clk trunk. The west and east strips share what is left of the width (about 37 um each), so a
change in cell area moves the strips and never the rows.

The west strip holds the four lanes, north to south, each about 52 um high. The capture column
stands against the pins, the FIFO storage behind it, then the read side and the aligner. Each
lane's forwarded-clock logic (capture registers, FIFO storage, write pointer and its
synchronizers, about 1,780 cells) is fenced into an 11 um column of its own rows, 2 um from the
west edge. Without the fence the placer spread lane 3's write side into the central channel, and
fwd_clk3 needed 116.5 ps of insertion against the 120 ps limit (runs/07).
Correlator k and its 32x46 sit on the boundary between lanes k and k+1. The east strip holds the
rotators, the band 0 delay and the output registers, with the register file at its north end
under the APB pins. Data moves west to east through every band, and the only long buses run over
the macros on M5 to M7.

Clock trees
-----------

``core_clk`` enters at the southeast corner, and its far sinks (the FIFO read sides and the
correlators at the west edge) are about 370 um of wire away (148 um from the pin to the hub, 109 um
along the channel to the west branch and up to 114 um on to the north end of lane 0). A placed trunk of high-drive buffers
runs on M6 and M7 at double width and spacing: a root buffer at the pin, a hub at the east end of
the central channel, and one branch buffer each for the east strip, the central channel and the
west strip. The tree builder makes the whole tree below the branches under a 40 ps skew bound,
the branches behind the buffer and correlator clock gates included, so gated and free registers
are balanced against each other. We plan about 130 ps to the branches and 140 ps below them, 270 ps
in all against the 350 ps limit, and a skew of about 50 ps against 80. Skew is taken over the
flip-flops of core_clk. The SRAM clock pins are early on purpose (below) and are left out of it.
Clock buffers may be SLVT.

The west branch ends about 10 ps after the east one, because its trunk is 90 um longer. With the
40 ps bound below the branches, a west launch can arrive up to 50 ps late against an east capture.
A 640 ps stage still closes then: 941.18 ps less 28 ps of uncertainty, 1.05 x (110 + 640) ps of
clock-to-output and logic, 45 ps of setup, 50 ps of skew and about 20 ps of clock-path OCV leaves
about 10 ps. Flops on such paths may be LVT.

Each SRAM clock pin (25 fF) is driven by its clock gate, which the layout gives a strong cell
(ICGx8DC, about 25 ps into the pin) in place of the wrapper's smallest one. The gate's clock input
is fed from the tree net that brings the macro pin closest to 50 ps ahead of the registers at the
macro's pins, so the macros' hold is met without chains of hold buffers. The gate thus takes the
place of the buffer that each macro had of its own in release 1.0. The tap moves in whole buffer
levels, so the offset comes out between about 20 and 60 ps, and every path into or out of a macro
is timed with it. A gate's enable must then arrive a gate delay and about 50 ps ahead of the
registers' clock, so a path that ends at an SRAM gate or at any other gate's enable has about
100 ps less than a 640 ps register stage; the enables are single levels of logic after registers. The east output registers and the APB port registers are balanced
to their clock's mean arrival. Every input and output that switches has a buffer at its pin.

A first version tapped the trunk once for each of 15 regions and built only the leaf trees below
the taps. The tree builder then built each tap's tree on its own, and the registers behind a clock
gate came out about 100 ps later than the others, a skew of 174 ps (runs/02 and runs/05).

Each forwarded clock drives one buffer at its pin. The 16 FIFO word gates of the lane hang on two
gate drivers (BUFx16f) on that buffer's net, one for each half of the lane, and each gate
(ICGx8DC, SLVT) drives its 33 registers without a tree below it. Sixteen gates straight on the pin
buffer's net made its edge too slow, since a strong gate's clock input is 5.9 fF. The tree builder makes a small tree on the same net for the lane's free registers (the
capture column, write pointer, dropping flag and read-pointer synchronizer), and the layout then
delays that tree's root by whole buffers until the free registers meet the words, so that steps
from the capture column into the words, in data or along the scan chain, need no hold buffers. We
plan about 65 ps to the gates' clock pins and 35 ps through a gate, 105 ps of insertion against
120. With the gates left on the tree, the builder put a buffer level above each gate and three
below it, and the words came 150 ps after the pin. The capture registers stand opposite their pins with wires of equal length, so the spread of
data-minus-clock arrival stays near 25 ps against the 50 ps limit.

The scan links are ordered by clock arrival once the trees are built (``flow/scan_order.tcl``). A
chain stitched by location steps between registers of different gates and leaves, and where the
capturing register's clock comes later than the launching one's by more than the link's
clock-to-output, hold repair puts a buffer on the link: in release 2.2's first layout 253 of its
362 hold buffers sat on such links, each between leaves of different clock gates. The clock-tree
stage therefore keeps each chain's registers and scan ports, sorts the registers into bands of 5 ps
of early clock arrival from the chain's latest down, and runs each band on the stitch's serpentine,
every second band backwards. A link inside a band sees at most 5 ps of later capture clock, and a
link between bands goes from a later clock to an earlier one. The chain list of the stitched
netlist is then the clock-tree stage's (``scan_chains.txt`` in its folder).

At the pins the data is valid from 200 ps before to 200 ps after each rising forwarded edge, so
the input delay is at most 741.18 ps and at least 200 ps from that edge at the pin, and the capture
tree's insertion counts. A capture register meets setup and hold while its clock arrives between
about 150 ps before and 170 ps after its data.

Synchronizer MTBF
-----------------

Every crossing passes through a ``pnt_sync`` of two flops on the capturing clock, and one tracker
holds 29 of them with 64 bits. The layout uses the kit's scan flop SDFHx1 in LVT for every stage.
The first characterisation, on a layout that left them RVT, found τ of 21.5 ps at SS and an MTBF of
0.9 years at 1.0625 GHz and 3 days at 1.1875 GHz for the four trackers of one chip, far short of
the requirement below. In LVT τ is about 12 ps, and the scan swap makes every synchronizer flop
LVT. When the data changes close to the clock edge, the
first flop takes longer than its nominal delay to settle, and we count a failure when it has not
settled by the time the second flop samples. We use the usual estimate

.. math::

   \mathrm{MTBF} = \frac{e^{t_r/\tau}}{T_w \, f_c \, f_d}

with τ the resolution time constant and T_w the window of the first flop, t_r the resolution time
that the layout leaves, f_c the capturing clock and f_d the rate at which the data changes. The
failure rates of all bits add up, and every bit is taken with the worse of a rising and a falling
data edge.

Characterisation
~~~~~~~~~~~~~~~~

We simulate the flop's extracted netlist from the PDK in ngspice with the PDK's BSIM-CMG models,
at SS (0.63 V, 100 °C) and, for reference only, at TT (0.7 V, 25 °C). The clock and data edges
have the median slews of the first stages in the layout at SS (29 ps and 38 ps, 10 to 90%), and QN
drives their median load of 1.3 fF, an inverter to the second flop and the scan input of the next
flop in the chain. For each flop, corner and data edge, a bisection finds the data-to-clock offset
at which the flop stops taking the new value, to 0.1 as. A sweep then puts the data 1e-19 s to
1e-10 s ahead of that point, half a decade apart, and records the delay from the clock to QN.
Between 1e-16 s and 1e-14 s the delay follows t_0 − τ·ln(Δt) closely, and a least-squares fit of
those five points gives τ and t_0. Closer than about 1e-17 s the outcome is numerical noise (the
LVT flop at TT strayed by 1.8 ps there), and
beyond 1e-13 s the delay bends towards its nominal value, which we take with the data 200 ps ahead.

T_w is the range of offsets in which the fitted delay exceeds the nominal one, counted on both sides
of the metastable point, so T_w = 2·exp((t_0 − t_nom)/τ). Only the side on which the new value is
taken was simulated. On the other side QN stays near its old level, so counting that side too
errs on the safe side. The nominal delay agrees with the kit's Liberty figure at the same slew and
load to within 5 ps, so T_w and the resolution time below rest on the same delay.

.. figure:: img/mtbf_clock_to_output.png

   Clock to QN of the synchronizer flops against the data offset past the metastable point, with
   the fits in grey. From ``make mtbf`` on the release 2.2 layout (run 20).

Resolution time
~~~~~~~~~~~~~~~

The resolution time of a bit is the capturing period less the first flop's clock-to-QN, the wire
and the inverter to the second flop, the second flop's setup time and the skew between the two
flops' clocks. We take it from the routed database at SS with the sign-off run's extracted
parasitics, as the setup slack from the first flop's clock pin to the second flop's D with the
clock uncertainty set to 0 and without OCV derates, once with the constraints of each grade.
Most bits have 805 to 840 ps at 1.0625 GHz and 705 to 740 ps at 1.1875 GHz, and the overflow
synchronizers down to about 660 ps at the faster grade. ``u_reset.u_core_reset_sync`` has the
least, 533 ps at 1.1875 GHz, because its second flop stands far from the first, by its fanout, and
the wire and buffering between them take about 180 ps. The reset pins' class then sets the chip's
figure, which still exceeds the requirement by a factor of 280 at the faster grade, so the placement
was not constrained. The tables are from run 20. Run 19's layout gave the chip 6.6e10 and 1.6e7
years.

Rate of change
~~~~~~~~~~~~~~

Each rate is the most that the launching side can produce, taken at the clock's full frequency,
and for the APB side at 125 MHz. A slower ``apb_clk`` only lowers f_d and f_c and gives the
synchronizers on ``apb_clk`` more time.

================================ ============================ ==================================================
Class                            Most changes per second      Why
================================ ============================ ==================================================
Write pointers into core_clk,    bit k: f / 2^(k+1), top bit  A pointer steps at most once a cycle of its own
read pointers into fwd_clk       f / 16                       clock, and does so at the rated throughput. Gray
                                                              bit k changes once in 2^(k+1) steps, the top bit
                                                              once in 16, so the five bits change once a step.
Lane reset handshake             f / 4                        Each change of ``wr_reset_req`` or of its
                                                              acknowledge waits for the other side's answer
                                                              through two synchronizers, and CLEAR adds 4
                                                              cycles.
Overflow toggles                 f / 16                       Two flips are at least 16 reads apart.
Handshakes into core_clk and     f_apb / 2                    The commit and status transfers are four-phase
into apb_clk                                                  handshakes. Each change waits for the other side
                                                              through a synchronizer on apb_clk, so we take the
                                                              rate of APB transfers.
``LANE_RESET`` bits              f_apb / 2                    A bit changes only with an APB write, and a
                                                              transfer takes two apb_clk cycles.
Reset pins                       1 MHz                        See below.
================================ ============================ ==================================================

The MTBF tables take one change per microsecond for both reset pins. A core reset that often would
never let a block out, because the first block after lock leaves only after the next block's T0, at
least 1024 cycles after lock. The interface requires the spacing that the 1e5 years need at each
grade (interface description, Resets): at least 3.62 ns between edges of a reset pin at 1.1875 GHz,
and no more than the three-cycle low time at 1.0625 GHz, from run 20's characterisation and
resolution times (``scripts/mtbf/table.py --reset-pin-hz``). Lock and status cross only inside the
status snapshot, which is held still while its request is open, so they add no synchronizer.

Requirement
~~~~~~~~~~~

We plan for 10,000 instruments with one acquisition ASIC each and a service life of 10 years. For at
most one synchronizer failure to be expected in the whole fleet over its life, the four trackers of
one chip together need an MTBF of 10,000 × 10 = 1e5 years, at each grade. A class of crossings that
alone takes the four trackers under that figure misses as well.

Results
~~~~~~~

The first table gives the flops, the second each class and the totals for one tracker and for the
chip, with the shortest resolution time in the class, and the third each synchronizer of one
tracker. Columns for a grade are headed with its clock in GHz, and the data rates are those at
1.1875 GHz. ``make mtbf`` runs the characterisation and the tables in about six
minutes and fails where the chip or a class misses the requirement, where a tool, model or report
is missing, or where the tables here differ from the generated ones. ``make mtbf_plan`` writes
them here, and ``make mtbf_spoiled`` shortens every resolution time by 400 ps and must fail.

.. Tables written by scripts/mtbf/table.py (make mtbf_plan), not edited by hand

======  ======================  ====  ================  ========  ========  =================
Corner  Flop                    Data  Clock to QN (ps)  tau (ps)  T_w (ps)  Fit residual (ps)
======  ======================  ====  ================  ========  ========  =================
SS      ``SDFHx1_ASAP7_75t_L``  fall  67.6              11.88     4.38      0.25
SS      ``SDFHx1_ASAP7_75t_L``  rise  68.0              12.06     3.67      0.21
TT      ``SDFHx1_ASAP7_75t_L``  fall  48.0              7.69      2.67      0.55
TT      ``SDFHx1_ASAP7_75t_L``  rise  46.9              7.40      2.05      0.17
======  ======================  ====  ================  ========  ========  =================

============================  ====  ==========  ===============  ===============  ===================  ===================
Class                         Bits  Data (MHz)  t_r 1.0625 (ps)  t_r 1.1875 (ps)  MTBF 1.0625 (years)  MTBF 1.1875 (years)
============================  ====  ==========  ===============  ===============  ===================  ===================
Write pointers into core_clk  20    593.8       824              725              1.7e15               3.8e11
Read pointers into fwd_clk    20    593.8       827              727              2.6e15               5.6e11
Lane reset handshake          8     296.9       811              712              2.3e15               5.0e11
Overflow toggles              4     74.2        766              667              4.1e14               8.8e10
Handshakes into core_clk      2     62.5        812              713              1.8e16               4.4e12
Handshakes into apb_clk       3     62.5        7867             7867             1.2e271              1.2e271
LANE_RESET bits               4     62.5        814              715              1.1e16               2.7e12
Reset pins                    3     1.0         632              533              4.6e11               1.1e8
One tracker                   64                                                  4.6e11               1.1e8
Chip, 4 trackers              256                                                 1.1e11               2.8e7
============================  ====  ==========  ===============  ===============  ===================  ===================

=========================================  ====  ========  ===============  ===============  ===================  ===================
Synchronizer                               Bits  Clock     t_r 1.0625 (ps)  t_r 1.1875 (ps)  MTBF 1.0625 (years)  MTBF 1.1875 (years)
=========================================  ====  ========  ===============  ===============  ===================  ===================
``g_lane[0].u_lane.u_ack_sync``            1     core_clk  828              729              2.1e16               4.5e12
``g_lane[0].u_lane.u_overflow_sync``       1     core_clk  796              697              5.6e15               1.2e12
``g_lane[0].u_lane.u_read_pointer_sync``   5     fwd_clk0  836              737              1.1e16               2.4e12
``g_lane[0].u_lane.u_write_pointer_sync``  5     core_clk  833              734              8.3e15               1.8e12
``g_lane[0].u_lane.u_write_reset_sync``    1     fwd_clk0  839              740              5.0e16               1.1e13
``g_lane[1].u_lane.u_ack_sync``            1     core_clk  835              736              3.7e16               8.1e12
``g_lane[1].u_lane.u_overflow_sync``       1     core_clk  825              726              6.2e16               1.3e13
``g_lane[1].u_lane.u_read_pointer_sync``   5     fwd_clk1  836              737              1.2e16               2.6e12
``g_lane[1].u_lane.u_write_pointer_sync``  5     core_clk  836              737              1.1e16               2.3e12
``g_lane[1].u_lane.u_write_reset_sync``    1     fwd_clk1  823              724              1.4e16               3.0e12
``g_lane[2].u_lane.u_ack_sync``            1     core_clk  835              735              3.5e16               7.6e12
``g_lane[2].u_lane.u_overflow_sync``       1     core_clk  799              700              7.2e15               1.6e12
``g_lane[2].u_lane.u_read_pointer_sync``   5     fwd_clk2  827              727              8.3e15               1.8e12
``g_lane[2].u_lane.u_write_pointer_sync``  5     core_clk  826              727              8.6e15               1.9e12
``g_lane[2].u_lane.u_write_reset_sync``    1     fwd_clk2  839              740              5.0e16               1.1e13
``g_lane[3].u_lane.u_ack_sync``            1     core_clk  811              712              5.1e15               1.1e12
``g_lane[3].u_lane.u_overflow_sync``       1     core_clk  766              667              4.7e14               1.0e11
``g_lane[3].u_lane.u_read_pointer_sync``   5     fwd_clk3  835              736              1.0e16               2.2e12
``g_lane[3].u_lane.u_write_pointer_sync``  5     core_clk  824              725              4.2e15               9.0e11
``g_lane[3].u_lane.u_write_reset_sync``    1     fwd_clk3  838              739              4.7e16               1.0e13
``u_regs.u_busy_sync``                     1     apb_clk   7869             7869             3.0e271              3.0e271
``u_regs.u_commit.u_request_sync``         1     core_clk  828              729              8.9e16               2.1e13
``u_regs.u_config_request_sync``           1     apb_clk   7887             7887             1.4e272              1.4e272
``u_regs.u_status.u_acknowledge_sync``     1     core_clk  812              713              2.3e16               5.5e12
``u_regs.u_status_request_sync``           1     apb_clk   7867             7867             2.4e271              2.4e271
``u_reset.u_apb_reset_core_sync``          1     core_clk  834              735              8.8e18               2.1e15
``u_reset.u_apb_reset_sync``               1     apb_clk   7897             7897             1.9e274              1.9e274
``u_reset.u_core_reset_sync``              1     core_clk  632              533              4.6e11               1.1e8
``u_reset.u_lane_reset_sync``              4     core_clk  814              715              1.1e16               2.7e12
=========================================  ====  ========  ===============  ===============  ===================  ===================

.. End of the tables written by scripts/mtbf/table.py

The requirement is missed at both grades, by about five orders of magnitude at 1.0625 GHz and
seven at 1.1875 GHz, and every class on core_clk and the forwarded clocks misses it on its own.
The synchronizers on ``apb_clk`` have about 7.8 ns to resolve and do not count. The cause is τ of
the RVT flop at SS, which is too long for some 700 ps of resolution time at data and clock rates
near 1 GHz. Two changes close the gap, by the same characterisation (``scripts/mtbf/table.py``
with ``--first-master`` and ``--shift-ps``):

* The LVT flop ``SDFHx1_ASAP7_75t_L`` in every first stage, with τ of about 12 ps at SS, gives the
  chip 7e10 years at 1.0625 GHz and 2e7 years at 1.1875 GHz, with the present resolution times.
  Its shorter clock-to-QN would add about 25 ps to them. LVT is free under the Vt targets, and no
  RTL changes.
* A third stage adds about one cycle less clock-to-QN and setup, some 710 ps at 1.1875 GHz, and
  gives more than 1e12 years at both grades. It delays every pointer by one more cycle, so the
  FIFO depth in :doc:`units/lanes` (Depth) would have to be worked out again.

``u_reset.u_core_reset_sync`` should in either case get its two flops placed together.

Power grid
----------

M1 and M2 carry the rails. Straps on M5, M6 and M7 tie them to a mesh of 2.0 um straps on M8 and M9
at an 8.333 um pitch, six to each 50 um bump pitch, so that every bump lands on a strap of its net.
The 256x128 buffers get M5 straps across their M4 pins. Each 32x46 store sits in the correlator
logic, where the drop was worst with the first grid of 1.6 um straps on 25 um (3.9% at SS, run 08),
so it gets its own M5 to M7 stack up to M8 (run 10). Signals stay on M1 to M7, and M8 and M9 carry only the grid. The
feed points are the chip's bumps over the block, on a 50 um pitch for each rail. The mesh is sized
to keep the static drop at SS under 2% of the supply on each rail, with 3.5 mW for each 256x128
and 0.4 mW for each 32x46 added to the simulated power.

Compact derivative
------------------

The channel's compact product gives the tracker a slot of about 152 by 197.5 um, so a derivative of
release 2.2 is laid out in an outline of at most 30,000 um² at 1.3 high for 1 wide, at 1.0625 GHz
only. The RTL, testbench, clocks, modes, ports and pin sides are the released product's, and the
level is still ``pnt``. The derivative is synthesized and closed against the 1.0625 GHz func
constraints, where the released layout is closed at the faster grade, and it is built in
``build/pnt_compact`` with ``make PRODUCT=pnt_compact``. Its settings
(``flow/settings_compact.tcl``) are read after ``flow/settings.tcl`` and override only the outline.
Everything else in its floorplan, grid and trees is found by query from the macros and the core,
so the same scripts build both products.

Outline
~~~~~~~

The die is the largest whole number of sites (0.054 um) and rows (0.27 um) inside the 2.16 um
margin that stays under 30,000 um² with an aspect of 1.295 to 1.305, which keeps half of the goal's
tolerance of 1.29 to 1.31 in hand: 151.902 by 197.370 um, 29,981 um² and 1.2993. (Without that
margin, 151.578 by 197.910 um would give 29,999 um² at 1.3057.) The core is 147.582 by 193.050 um,
28,491 um². Synthesis at 1.0625 GHz gives 6,976 um² of cells after the scan swap (7,141 um² for the
released product at 1.1875 GHz), taps add 167 um² and the macros 11,440 um². Counted as the
Floorplan section counts it (cells after the scan swap, taps and macros over the core), the
derivative starts at 65.3% against 53.4% for the released die, and placement brings it to 66.2%
against 54.1%. Over the die, as the slot's description counts it, the released die is at 50.5%.
The floorplan check holds each product to its own start, with up to 4 points added by repair.

Macro arrangement
~~~~~~~~~~~~~~~~~

A 256x128 is 16.72 by 84 um with every pin on one long edge in M4, which runs east and west, so a
macro can only be mirrored, never rotated. Any column of the core that holds two of them keeps
193.05 − 168 = 25 um for everything else, and one row of eight with their channels needs about
177 um of width, more than the core has. Columns of one macro each, north and south in turn, would
cut the logic into eight pockets between macros. The derivative therefore keeps the released
topology: bands 0 and 1 in the north row, bands 2 and 3 in the south row, each band's pair facing a
10 um channel that holds its buffer controller, pairs 1 um apart back to back. What changes is the
room around the rows, and with it where the CORDIC and smoother go.

=============================== ================== ================== ===================================
Region                          Released (um)      Derivative (um)    Holds in the derivative
=============================== ================== ================== ===================================
West strip                      37.03 x 214.38     28.85 x 193.05     lanes (fenced), aligner,
                                                                      correlators and their 32x46
Middle, two rows of four        89.88 wide         89.88 wide         buffers, controllers in the
                                                                      channels
Central channel between rows    45.6 high          24 high            CORDIC, part of the correlators
                                                                      and registers, core_clk trunk
East strip                      37.03 x 214.38     28.85 x 193.05     smoother, rotators 1 and 3,
                                                                      register file, outputs
=============================== ================== ================== ===================================

The data flow decides what can move. Every wide bus is a band stream of 33 bits: lane to aligner,
aligner to the four buffer channels and to the correlators, buffer channel to rotator, rotator to
the east pins. The CORDIC and the smoother take only the three correlations and return three
phases and their coefficients, a few hundred bits that change once a block, so they can sit
anywhere without a path into the 640 ps stage budget. The central channel of the derivative is
too small for the smoother (1,311 um² of cells on the released layout), so it is left to find its
place in the east strip beside the rotators, which take its coefficients. The register file
stays under the APB pins at the north end of the east strip. Rotator 2 reads band 2's buffer in
the south-west channel and may stand there and in the central channel, since its output goes east
over the macros on M6 like every other long bus.

The free area of the core is 15,535 um² once the macros and their 1 um halos are taken out. A
first estimate put the correlators, aligner and lane read sides (about 1,800 um²) in the west strip
beside the fences, which would have filled its 2,740 um² to 65%, and the smoother with rotators 1
and 3 in the east strip at about 60%, with the central channel nearly empty. The trial layout of
run 21 shows the placer spreading the correlators into the central channel instead, since they
feed the CORDIC there. ``scripts/region_density.py`` counts cells and taps by their centres on its
final DEF, against the released layout of run 20:

=========================  ==================  ==================  ==================
Region                     Free area (um²)     Run 20, released    Run 21, derivative
=========================  ==================  ==================  ==================
West strip, less fences    5,257 / 3,128       30.7%               46.3%
Lane fences                2,358 / 2,124       39.7%               44.1%
Central channel            3,919 / 1,978       51.6%               51.2%
East strip                 7,940 / 5,565       25.1%               49.6%
Buffer channels, each      681 to 689          42% to 45%          47% to 59%
Core                       22,210 / 15,535     34.9%               48.9%
=========================  ==================  ==================  ==================

No region is above 60%, the placer's target density. The densest region is band 2's buffer
channel (59.1%). Rotator 2 stands there beside the buffer controller whose words it reads, and in
the west half of the central channel, and its 34 output bits cross the south row over the macros to
the output registers at the east edge. Rotators 1 and 3 stand in the east strip, north and south of
the smoother. The split between the strips is a
setting (``west_strip_share``, 0.5 in both products), so the west strip can be widened if its
density binds.

Pins
~~~~

The derivative has the released table's 399 pins (397 signal pins, VDD and VSS) on the same sides
and in the same order, placed by
the same script on the new edges (``floorplan/pins_compact.txt``, written from the derivative's
DEF). The supply pins are the M9 straps of the grid, as on the released die. Each lane's 35 pins run at 0.384 um centred on its quarter of the core height (48.26 um), so
fwd_clk{b}, the 18th pin, stands at the lane's centre. The east runs of 34 bits per band are centred
on the same quarters. The 83 APB pins run 31.5 um, longer than the east strip is wide, so the run
ends at the core's east edge instead of centring on the strip. On the south edge core_clk stands
1 um in from the core's south-east corner, then the resets and scan_en, and the 32 scan pins
spread over the core's width.

Clock trees
~~~~~~~~~~~

The trunk is built by the same script as the released one: a root buffer at the core_clk pin, a
hub at the east end of the central channel, and branches for the east strip, the middle and the
west strip, with the tree builder below them under the same 40 ps bound. The far sinks are the
lane read sides at the north end of the west strip: 112 um from the pin to the hub, 119 um along
the channel to the west branch and up to 96 um on to lane 0's north end, about 327 um against 371
on the released die. The forwarded trees keep their structure, and a lane is 48.3 um high instead of
53.6. The SRAM clock gates are tapped 50 ps ahead of the registers at the macro pins as before. The
tap moves in whole buffer levels, and a lead as short as 20 ps would leave each of a macro's 138
inputs up to about 15 ps short of its 50 ps hold at FF, so the clock-tree log gives each macro's
lead against its aim and the hold buffers are traced to their endpoints. In run 23 every lead came
within 12 ps of its aim at the clock-tree stage, but on the routed layout with the sign-off SPEF
the odd macro of band 0 arrives 34 ps after its aim, a lead of 12 ps, and the final layout has 202
hold buffers (84 on the released one), against the limit of 300.

Power grid
~~~~~~~~~~

The grid is the released one with the same pitches and offsets, so the M9 straps of each net still
pass under its bumps at x = 10.36 + 50k um (VDD) and 32.16 + 50k um (VSS). Twelve VDD bumps and nine
VSS bumps fall on the 151.9 by 197.4 um die, against 16 and 12 on the released one
(``signoff/pnt_compact_bumps.toml``). With about 9.5 mW of standard cells and 29.2 mW of macros on
81% of the area, the load per bump rises by about a third, from 0.93% of drop at SS on the
released die to an estimated 1.3%, against the 2% limit. The compact product's own bump map is
not given, so the bumps are taken on the released block's grid, at the same offsets from the
block's origin. A resistive model of the M8 and M9 mesh shows that another offset of the 50 um grid
could leave as few as six bumps of one net wholly on the die and up to about twice the drop, so the
integration notes ask the channel for the bump map, and the drop is checked again on it.

Spare cells
~~~~~~~~~~~

The spare clusters are placed by the released rule, which adds clusters until every site lies
within 18.5 um of one. The trial placement of the derivative took 63 clusters (630 cells, 1.03%
of the cell area) with the farthest sampled site 18.26 um from a cluster.

Changes after tape-out
----------------------

Once the channel has taken a release's abstract, its outline, pins and layout are frozen, and the
block changes by ECO on the last release's database. The RTL and bench changes are patches that
the build applies to copies, so the release still builds as it was, and the patched RTL is
synthesized in full for the equivalence check. Release 1.2 added the lock-lost bit as a functional
ECO that brought new cells in; its scripts stand at its own commit.

From release 2.1 an ECO is metal-only, as on a block already on masks. A map in ``eco/`` gives
each new gate a spare cell of the layout and its input nets, named by the pins that carry them in
the start layout, and the D pins that the gates take over. The ECO stage rewires the spares, routes
again only the nets whose pins changed, and stops if any cell was added, removed, moved or resized.
The sign-off's equivalence check then proves the rewired netlist equal to the patched RTL's, and
its frozen check compares the base layers with the start. Release 2.1 takes 10 spare cells of two
clusters for the commit fix, and 24 nets are routed again.

Releases 2.4 and 3.2 (and 2.3 and 3.1 before them) carry the lane start fix into the layouts of
releases 2.2 and 3.0 as a functional ECO again, because the fix needs eleven registers and two
clock gates a lane, two of the registers on its forwarded clock, and re-derives the four
sequencers' next-state logic, some 330 gates, far more than the spare clusters near the reset unit
hold. ``flow/eco_cones.py`` compares the netlist written from the start layout with
the patched RTL's and lists, for every register whose next state differs, the cone to copy from the
new netlist, up to nets that the layout already drives with the same function (by structure, or by
the exact truth table over at most 18 leaves). A cone whose leaves differ counts as changed even
where random patterns agree. ``flow/eco_change.tcl`` then brings the cells in on the fastest
threshold, hangs the new loads of each start net on a buffer of its own so that the paths the
release closed keep their load, places each new cell between the drivers of its inputs and the
loads of its outputs, legalizes with every start cell locked, routes the touched nets and repairs
on extracted wires. A cell of a replaced cone stays while another of its outputs is read. The new
registers are scan flops in the chains of the registers whose clock leaf they share, and new
synchronizer flops are LVT. A new clock gate gets a BUFx6f after it, as the clock tree stage gives
the release's gates, and takes its clock two stages above the leaves, from the input of the buffer
that drives the leaf buffer nearest to it, so that gate and buffer stand in for those two stages;
the registers behind it leave their leaves, and a leaf buffer left without sinks goes. After
routing, each ECO cell goes to LVT where every path through it keeps the setup margin plus 5 ps
and the hold margin. The repair takes the fillers out, and those whose sites it leaves free go
back as they were, so that the layout changes only where the ECO did. The frozen check keeps ports,
pins, pin order, outline and the clock tree but for the new sinks, gates and buffers, and the goals
bound the cells added, removed and moved and the nets routed again.

From release 2.0 the spare cells are placed with the design, after global placement and before
legalization, so that later fixes can rewire them on the metal layers only. A cluster holds two
DFFHQNx1, two NAND2x1, a NOR2x1, two INVx2, an AO22x1 (a multiplexer with one of the inverters), a
BUFx2 and a TIELOx1 that ties every input low, 10 cells and 1.21 um2. Outputs stay open, the gates
are dont_touch, and the flops are left touchable because the tree builder stops at a dont_touch
flop. Clusters sit on a grid of 7 columns by 9 rows over the core (23.4 by 23.8 um), moved along
the row off the SRAMs, and the placement stage adds a cluster at the farthest site until every site
lies within 18.5 um of one, 1.5 um inside the 20 um reach to allow for legalization. It then checks
the 20 um reach on the legal placement. Release 1.2's ECO placed 48 clusters of 12 cells into the
fillers of the routed release 1.1 layout, by the same rule.

Budgets
-------

=================================== ================================================ ======================
Item                                Limit                                            Plan
=================================== ================================================ ======================
Logic and wire in one core stage    941.18 ps less 28 ps uncertainty, 5% OCV,        640 ps (SRAM stages are
at SS                               clock-to-output, setup and skew                  estimates: typical
                                                                                     view only)
East outputs                        450 ps output delay from the mean clock arrival  200 ps inside
APB                                 3.6 ns input and output delay
core_clk insertion and skew         350 ps and 80 ps (skew over the flip-flops)      270 ps and 50 ps
Forwarded clock insertion           120 ps                                           105 ps
Data-minus-clock spread in a lane   50 ps                                            25 ps
Latency                             288 cycles                                       256 cycles, fixed
Throughput                          one bin per cycle per band                       512 cycles per block
Cells                               about 50,000 placed                              37,500 synthesized
Starting utilization                53%
Lane skew at the pins               not given                                        6 cycles, FIFO depth
                                                                                     16 with two spare
SLVT share                          25% of instances                                 under 15%
Static IR drop at SS                2% of the supply on each rail
=================================== ================================================ ======================

An RVT scan flop's clock-to-output at SS is about 110 ps, so the 640 ps stage budget leaves room
for setup, 5% OCV on both clock paths and up to 30 ps of adverse skew between regions. The east
outputs have at most 463 ps inside the block from the mean clock arrival.
