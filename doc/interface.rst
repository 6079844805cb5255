Ports and registers
===================

The block has four receive lanes on its west edge, the four corrected bands on its east edge, an
APB3 slave on its north edge and the core clock, the two resets and scan on its south edge. Each
lane and the APB port run on their own clock, and everything between the lane FIFOs and the east
pins runs on ``core_clk``. This page gives what a testbench sees at those pins and in the
registers. The units behind them are described under ``doc/units/``.

Ports
-----

Lanes are numbered 0 (north) to 3 (south), and so are the output bands. Every port is a plain
scalar or packed vector, and the clock column gives the clock that a signal is timed against.

=====  ===============  ===  =====  ==============  ===============================================
edge   port             dir  width  clock           meaning
=====  ===============  ===  =====  ==============  ===============================================
west   ``fwd_clk{b}``   in   1                      forwarded clock of lane b, at the frequency of
                                                    ``core_clk``
west   ``rx{b}_data``   in   32     ``fwd_clk{b}``  bin {I[15:0], Q[15:0]}
west   ``rx{b}_valid``  in   1      ``fwd_clk{b}``  a bin is on ``rx{b}_data``
west   ``rx{b}_sob``    in   1      ``fwd_clk{b}``  the bin is bin 0 of a block
east   ``out{b}_data``  out  34     ``core_clk``    corrected bin {I[16:0], Q[16:0]}
east   ``out_valid``    out  1      ``core_clk``    a bin of every band is on the pins
east   ``out_sob``      out  1      ``core_clk``    the bins are bin 0 of a block
north  ``apb_clk``      in   1                      APB clock, 125 MHz
north  ``apb_psel``     in   1      ``apb_clk``     APB select
north  ``apb_penable``  in   1      ``apb_clk``     APB enable
north  ``apb_pwrite``   in   1      ``apb_clk``     1 for a write
north  ``apb_paddr``    in   12     ``apb_clk``     byte address
north  ``apb_pwdata``   in   32     ``apb_clk``     write data
north  ``apb_prdata``   out  32     ``apb_clk``     read data
north  ``apb_pready``   out  1      ``apb_clk``     the access phase ends
north  ``apb_pslverr``  out  1      ``apb_clk``     the access failed
north  ``apb_irq``      out  1      ``apb_clk``     an enabled error is set
south  ``core_clk``     in   1                      core clock, 1.0625 or 1.1875 GHz by grade, at
                                                    the southeast corner
south  ``core_rst_n``   in   1      asynchronous    core reset, active low
south  ``apb_rst_n``    in   1      asynchronous    register file reset, active low
south  ``scan_en``      in   1      static          1 in scan shift, 0 in function
south  ``scan_in``      in   16     chain's clock   scan chain inputs
south  ``scan_out``     out  16     chain's clock   scan chain outputs
=====  ===============  ===  =====  ==============  ===============================================

The six clocks are mutually asynchronous. Both resets are asynchronous at the pins and pass
through two-flop synchronizers, so an assertion acts two or three cycles of the clock it resets
after the pin falls. A reset must be held low for at least three cycles of that clock, with the
clock running, and at 1.1875 GHz the edges of each pin must also be spaced as Resets gives. At
power-up both are asserted together, ``apb_rst_n`` from at least three ``core_clk`` cycles before
``core_rst_n`` is released, and they may be released in either order (see Overlapping resets).

In scan shift every clock runs at 100 MHz and ``scan_en`` is 1. Chains 0 to 3 hold lanes 0 to 3,
chain 4 the APB side of the register file and chains 5 to 15 the core. The chains are stitched
after placement, so in the RTL ``scan_out`` is 0.

Receive lanes
-------------

Each lane is source-synchronous. The channelizer drives ``rx{b}_data``, ``rx{b}_valid`` and
``rx{b}_sob`` so that they are valid from 200 ps before to 200 ps after every rising edge of
``fwd_clk{b}`` at the pins, and the block captures them on that edge. A bin is transferred in
every cycle in which ``rx{b}_valid`` is 1, and ``rx{b}_sob`` is ignored while ``rx{b}_valid`` is 0.

A block is 512 bins, numbered 0 to 511, and bin 0 carries ``rx{b}_sob`` = 1. Bins of a block may
have idle cycles between them, but the rated throughput is one bin per cycle on every lane. The
four channelizers must start their blocks within 6 cycles of each other at the pins. Every bin must
reach the pins within 6 cycles of the same bin on the other lanes, so a gap on one lane may last at
most 6 cycles less the skew. A longer one can overflow a FIFO, which is a lane error.

While locked, the four lanes are read in lockstep, so a gap on one lane stalls all four. While
locked, a sob away from bin 0, a missing sob at bin 0, a FIFO overflow or a lane that offers no
word in more than 12 consecutive cycles in each of which another lane offers one is a lane error.
It sets the lane's bit in ``ERRORS`` and drops lock. While unlocked none of them is reported. A
lane in reset drops lock with no lane error bit. From release 1.2 every loss of
lock while the core is out of reset also sets the lock lost bit of ``ERRORS`` (see Status). After lock is lost the aligner drains the
lanes and hunts again, and lock is regained at a later sob of all four lanes. The hunt and its
timing are given in the lanes description (``doc/units/lanes.rst``).

Corrected output
----------------

Each corrected block leaves on all four bands at once. ``out_valid`` is 1 for 512 consecutive
cycles with no gap, and ``out_sob`` is 1 in the first of them. While ``out_valid`` is 0 every
``out{b}_data`` is 0. Band 0 is the received band 0, sign-extended to 17 bits per component.
Bands 1 to 3 are rotated by the negative of their phase against band 0, or sign-extended like
band 0 where ``CONTROL`` disables their rotation.

The latency is fixed. Time 0 of block m (T0) is the cycle in which bin 511 of block m is
presented in the core, one cycle after it is read from the lane FIFOs. ``out_sob`` of block m-1
is at the pins 255 cycles after T0 of block m, which is L = 256 cycles after the FIFO read of bin
511 of block m. The same holds for every band and every block. At the pins, that FIFO read
follows the capture of bin 511 on the latest lane by the FIFO crossing of a few cycles, and the
whole must stay within the 288 cycles of the Fersmite-PNT requirements (Targets).

The first block after lock (m0) is output after T0 of block m0+1, and no block before it is.
Once T0 of block m+1 has been reached while locked, block m is output in full, and a later loss
of lock cancels nothing that is already due. A block cut short by a loss of lock is never output,
and neither is the block before it. Output therefore always stops at a block boundary.

APB port
--------

The port is an APB3 slave with a 12-bit byte address and 32-bit data. Inputs are sampled at the
rising edge of ``apb_clk`` and outputs change just after it, and the constraints allow 3.6 ns
outside the block on both sides. Every transfer has a setup phase and an access phase.

In normal operation ``apb_pready`` is 1 in the first cycle of every access phase, so no transfer
has a wait state. A write takes effect at the rising edge that ends the access phase, and a read
returns the register as it stood at the end of the setup phase. ``apb_prdata`` is 0 for writes.

While the APB reset is asserted, ``apb_pready`` is 0 and nothing is accepted. It stays 0 for one
more cycle after the reset is removed, while the register file takes the read data of a waiting
transfer. A transfer whose access phase meets the reset therefore completes afterwards, with the
registers at their reset values, and a write lands at that point. For example, a write whose
setup phase falls in the last cycle of the reset gets one wait state and is not lost, and a
transfer whose setup phase falls in the first cycle after the reset gets none.

``apb_pslverr`` is 1 at the end of an access phase in two cases. An access to an address that is
not in the map returns 0 and changes nothing, and so does any address whose two low bits are not
0. A write of 1 to ``COMMIT`` while a commit is pending gets ``apb_pslverr`` and is ignored. A
write of 0 does nothing and has no error. Writes to read-only registers are
ignored without an error, and bits not named in the map read 0 and ignore writes.

Registers
---------

============  ==============  =======  ============  =================================================
address       name            access   reset         fields
============  ==============  =======  ============  =================================================
0x000         ID              RO       0x504E5401
0x004         CONTROL         RW       0x0000000E    [3:1] rotation enable of bands 3 to 1
0x008         COMMIT          W1, RO   0x00000000    write [0] = 1: start a commit, read [0]: pending
0x00C         LANE_RESET      RW       0x00000000    [3:0] lane b is held in reset while bit b is 1
0x010         CORR_SHIFT      RW       0x00000006    [2:0] correlator rounding shift
0x014         NOISE_N0        RW       0x0002AB6D    [31:0] measurement noise N0
0x018         MAG_FLOOR       RW       0x00000400    [31:0] magnitude at and under which a
                                                     measurement is skipped (0 acts as 1)
0x01C         Q_PHASE         RW       0x00096FEB    [31:0] process noise of the phase
0x020         Q_STEP          RW       0x00000100    [31:0] process noise of the phase step
0x030         STATUS          RO       0x00000000    [0] locked, [7:4] lane b busy (in reset or
                                                     flush), [8] commit pending
0x034         ERRORS          RW1C     0x00000000    [3:0] sob misplaced, [7:4] sob missing,
                                                     [11:8] overflow, [15:12] starved, [19:16] lane
                                                     reset timeout, bit b of each group for lane b;
                                                     [20] lock lost (from release 1.2)
0x038         IRQ_ENABLE      RW       0x00000000    same layout as ERRORS
0x040 + 16k   XC{k}_PHASE     RO       0x00000000    [23:0] smoothed phase of crossover k
0x044 + 16k   XC{k}_MEASURE   RO       0x00000000    [15:0] angle of the correlation, [20:16] its
                                                     normalization shift, [31] measurement skipped
0x048 + 16k   XC{k}_MAG       RO       0x00000000    [19:0] CORDIC magnitude, [29:24] bins used
0x04C + 16k   XC{k}_POWER     RO       0x00000000    [15:0] lower band power pa[24:9], [31:16]
                                                     upper band power pb[24:9]
0x084 + 4b-4  BAND{b}_PHASE   RO       0x00000000    [23:0] phase θb of band b against band 0
============  ==============  =======  ============  =================================================

Crossover k is 0 to 2 (bands k and k+1) and band b is 1 to 3. Every other address is unmapped.
The reset values of the four smoother settings are ``N0_RESET``, ``FLOOR_RESET``,
``Q_PHASE_RESET`` and ``Q_STEP_RESET`` in ``rtl/pnt_pkg.sv``, and their units are given in the
smoother description (``doc/units/smoother.rst``). Angles and phases are unsigned fractions of a
turn (24 bits, or 16 bits for the angle). The XC and BAND registers show the smoother's state and
the last correlation at the time of the last status snapshot. From a core reset until the first
block's measurement, ``XC{k}_MEASURE`` reads 0x80000000 (skipped) and every other XC and BAND
field reads 0. A snapshot taken during the update of crossover k (cycles 33 + 48k to 70 + 48k
after T0) shows its prediction in ``XC{k}_PHASE``.

``apb_irq`` is the OR of ``ERRORS`` and ``IRQ_ENABLE`` bit by bit, registered, so it follows a
change of either register one ``apb_clk`` cycle later. ``LANE_RESET`` drives the lane reset
sequencers directly, outside the commit.

Configuration commit
--------------------

The settings (``CONTROL``, ``CORR_SHIFT``, ``NOISE_N0``, ``MAG_FLOOR``, ``Q_PHASE`` and
``Q_STEP``) only take effect through a commit. Software writes them in any order and then writes
1 to ``COMMIT``. The register file copies all six into a holding register in that cycle and hands
them to the core, and ``COMMIT`` bit 0 and ``STATUS`` bit 8 read 1 until the last unit in the core
has taken them. Both bits also read 1 while the APB side sees the core asking for the automatic
commit of a core reset (see Core reset and commit). Writes to the settings are allowed while a
commit is pending. They change the registers only and go into the next commit.

While locked, each unit switches at the start of its own work on the first block after the
commit reaches the core, so every block is correlated, filtered and rotated with one set of
settings. Take a commit that reaches the core while block 11 is being received:

==================================  ===============================================================
event                               units that switch
==================================  ===============================================================
bin 0 of block 12 is presented      the correlators (``CORR_SHIFT``) from bin 0 of block 12 on
T0 of block 12                      the CORDIC and smoother (``NOISE_N0``, ``MAG_FLOOR``,
                                    ``Q_PHASE``, ``Q_STEP``) from the update with the correlation
                                    of block 12
start of the output of block 12     the rotators (``CONTROL``) from the first bin of block 12,
(T0 of block 13 + 245)              which leaves the pins at T0 of block 13 + 255
==================================  ===============================================================

``COMMIT`` then reads 0 within 8 ``apb_clk`` cycles. A commit made while locked therefore stays
pending for 1270 to 1781 ``core_clk`` cycles and up to 9 ``apb_clk`` cycles more with continuous
input, which is 1.2 to 1.7 µs at 1.0625 GHz and 1.1 to 1.6 µs at 1.1875 GHz. A pause of the input
while locked adds its length, and a commit made while the input is stopped stays pending until the
input resumes or lock is lost.

While unlocked, a commit applies to every unit at once, but only once no block is being output or
due for output. With no output running it is in force within 2 ``apb_clk`` cycles of the write,
and ``COMMIT`` reads 0 within 8. If lock is lost while a commit is partly applied, the units that
have not yet switched switch together once the output has stopped. If lock is regained before
that, the correlators and the smoother, where they have not switched, follow the first block of
the new lock as above. Rotators that are the last to switch do so in the first cycle after the
smoother has switched in which no block is being output or scheduled (from cycle 246 after T0 of
that block).

Two cases settle how a commit is staged:

* After a commit, the smoother filters one correlation with the wrong N0 and floor. This is why
  the CORDIC and smoother switch at T0 of the first block correlated with the new shift, and not
  at its start. The correlation of block 11, taken with the old shift, is filtered with the old
  N0 and floor, and that of block 12 with the new ones. The rotators switch at the output of that
  same block, because block 11 leaves after T0 of block 12 with the old settings.
* A second commit overwrites settings that later units have not yet taken. A commit is therefore
  acknowledged only when the rotators have taken it, and a write of 1 to ``COMMIT`` while one is
  pending gets ``apb_pslverr`` and is ignored. Software polls ``COMMIT`` and writes it again once it
  reads 0.

After a core reset every unit runs on the reset values, and the core asks the register file for a
commit. The register file starts one with the present register contents as soon as no commit is
pending, so software does not have to write the settings again. A commit that was still pending at
the reset is acknowledged without being taken, and the automatic commit follows it (see Core reset
and commit). The lanes start to hunt only after that commit has landed, which is within 12
``apb_clk`` cycles of the end of the core reset.

Status
------

The core takes a snapshot of its status every 512 ``core_clk`` cycles, and at once when lock
changes, a lane's busy flag changes or a lane error occurs, and hands it to the APB side through a
handshake. Lane errors occur only while locked, so while unlocked the only ``ERRORS`` bits that can
be set are the lane reset timeouts (bits 19 to 16).
``STATUS`` bits 0 and 7 to 4, the XC and BAND registers and new ``ERRORS`` bits all come from the
snapshots. So the status keeps flowing when no block boundary ever comes, for example with a lane
whose forwarded clock never started. Outside a core reset and the 32 ``core_clk`` cycles after it
(see Resets), a change of lock or of a busy flag that lasts at least 16 ``apb_clk`` cycles, or an
error, is in the registers within 16 ``apb_clk`` cycles, and any other change within 80. A state of
lock or of a busy flag that lasts less than one transfer (about 9 ``apb_clk`` cycles) may never be
shown, so a lane reset written and cleared back to back can pass unseen in ``STATUS``. Software that
must see a lane reset holds its bit for at least 16 ``apb_clk`` cycles.

Lane errors are collected in the core between snapshots, so none is lost, however short. Each
snapshot ORs them into ``ERRORS``, where a bit stays set until software writes 1 to it. Writing 0
leaves a bit as it is. A toggle of lock shorter than the time between snapshots may not be seen in
``STATUS``, but any lane error that caused it is in ``ERRORS``.

From release 1.2, ``ERRORS`` bit 20, lock lost, is set by every fall of lock while the core is out
of reset, whatever its cause: a lane error, a lane reset, or a lane whose forwarded clock stopped
while another lane still has data (which starves it). If all four lanes stop at once, nothing
starves and lock is kept. The core collects falls of lock between snapshots like the lane errors,
so none is lost however short the lock was, and each snapshot ORs them into bit 20, within the 16
``apb_clk`` cycles given above. A toggle of lock too short for ``STATUS`` is therefore always in
bit 20. The bit is RW1C like the others, and ``IRQ_ENABLE`` bit 20 enables it into ``apb_irq``. A
lane error that drops lock sets two bits in the same snapshot: the lane's error bit and bit 20.

What software learns from the bit is that the output has a gap. Every block that is output is
whole (see Corrected output), but the block cut by the loss and the one before it are never
output, and the smoother starts afresh with the first block after lock is regained. Software that
pairs output blocks with its own record of the input uses the bit to find that gap. A fall of lock
that the core reset itself causes sets no bit (see Resets). The ``ID`` register is unchanged, so
software tells release 1.2 from earlier ones by writing 1 to ``IRQ_ENABLE`` bit 20 and reading it
back.

Resets
------

Each reset acts on its own domain only, with one exception: where the two overlap, the core leaves
its reset only once the APB reset has ended (see Overlapping resets).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - during the reset
     - after it
   * - core reset
     - The core and every lane are reset, for longer where the reset overlaps an APB reset (see
       Overlapping resets). The lane sequencers hold every lane in reset, lock is
       lost, and ``out_valid``, ``out_sob`` and ``out{b}_data`` are 0 while it acts. An output
       block is cut off. The APB port keeps working. The status registers keep their last
       values. A pending commit is handled as given under Where requests meet. The fall of lock
       at the reset sets no lock lost bit. ``ERRORS`` keeps every bit already set. A snapshot
       taken at least one ``apb_clk`` cycle before the synchronized reset is still copied, and
       one taken later may be lost with the reset. Lane errors and falls of lock that the core
       has collected but not yet put into a snapshot are dropped with the reset (see Where
       requests meet).
     - The core runs on the reset values of the settings until the automatic commit lands with
       the register contents. The lanes leave reset, the aligner hunts, and the first block after
       lock is output as above. ``COMMIT`` reads 1 for a few cycles while the automatic commit
       runs, then 0. Status snapshots resume 32 ``core_clk`` cycles after the reset ends (at
       once before release 1.2), for the reason given below.
   * - APB reset
     - ``apb_pready`` is 0 and no transfer is accepted. ``apb_irq`` and ``apb_prdata`` are 0.
       ``LANE_RESET`` returns to 0, so a lane held in reset by software starts its release.
     - Every register reads its reset value and ``ERRORS`` is 0. The status registers read 0
       until the next snapshot, within 80 ``apb_clk`` cycles. An error or fall of lock that the
       APB side had not yet copied into ``ERRORS`` when the synchronized APB reset began, or that
       comes during it, is set with the first snapshot copied after the reset. The core keeps running on its
       committed settings and asks for no commit. A commit that was pending completes with the
       settings of before the reset, and ``COMMIT`` reads 1 until it has.
   * - lane reset (bit b of ``LANE_RESET``)
     - The lane's FIFO is flushed and its write side reset. Lock is lost a few ``core_clk``
       cycles after the write with no lane error bit, but with the lock lost bit (bit 20) if the
       core was locked, the block being received is abandoned and output stops at the end of the block being
       sent. ``STATUS`` shows the lane busy within 16 ``apb_clk`` cycles of the write, so software
       waits that long before it polls for the lane, and the other lanes keep running. A lane whose
       forwarded clock has stopped stays busy and sets its lane reset timeout bit 1024
       ``core_clk`` cycles after its wait began.
     - The lane is released once its bit is 0 again. ``STATUS`` shows it busy until its sequence
       has completed, and the aligner hunts once no lane is busy.

A core reset drops the request of an open status transfer, but the APB side may have seen the
request already. It then still copies the snapshot and returns an acknowledge. The hold-off after
the reset must do two things. It keeps the snapshot still until that copy is made, and it lets the
late acknowledge reach the core before the next request rises. Otherwise the core would take the
acknowledge for the next transfer and drop that one uncopied, with any error bits in it. The second
is the tighter condition. It holds while L + 30 ``core_clk`` cycles last at least two ``apb_clk``
cycles plus twice the crossing bound, where L is the length of the synchronized reset (at least 2
cycles for a reset of three cycles at the pin) and 30 is the hold-off less two cycles. The crossing
bound is 600 ps at 1.0625 GHz and 560 ps at 1.1875 GHz. So ``apb_clk`` must run at 70 MHz or more at
1.0625 GHz and at 78 MHz or more at 1.1875 GHz. At 125 MHz the hold-off is longer than it needs to
be by 13 cycles at 1.0625 GHz and by 11 at 1.1875 GHz.

The reset pins are asynchronous, so each of their edges is a crossing into the synchronizers, and
the synchronizer MTBF of the chip depends on how often the pins change (the plan, Synchronizer
MTBF). At 1.1875 GHz successive edges of each reset pin must be at least 3.62 ns apart. This holds
for ``core_rst_n`` and ``apb_rst_n`` each on its own, and for the low time of a reset as well as for
the high time between two resets. It is longer than three ``core_clk`` cycles (2.53 ns), so a core
reset at that grade is held low for at least 3.62 ns. At 1.0625 GHz the three-cycle low time is the
only bound. With these spacings the four trackers of one chip keep an MTBF of 1e5 years at SS and
100 °C, with every other crossing at its highest rate. The spacings come from run 20's flop
characterisation and resolution times, in which ``u_reset.u_core_reset_sync`` has 533 ps at
1.1875 GHz and 632 ps at 1.0625 GHz. At 1.0625 GHz the same reckoning gives 0.9 ps, far below any
real pulse, and edges 1 ns apart would still leave the chip 1.1e8 years.

Core reset and commit
~~~~~~~~~~~~~~~~~~~~~

The core reset here is the synchronized one, lengthened where it overlaps an APB reset, from its
first ``core_clk`` cycle to its last, and *the end* is the first cycle after it. The core side of
the commit leaves the reset in a state of its own, in which a commit request that is still high was
raised before the reset. Such a request is acknowledged but its holding register is not taken, and
the core keeps asking for the automatic commit. Only a request that rises after the core has left
that state starts a commit in the core. That request rose at most one crossing (about 3.4 ns) before
the end of the reset, and a settings write completes only at an ``apb_clk`` edge a whole cycle or
more after it, so no settings write can complete between the start of a commit that the core takes
as new and the end of the reset.

.. list-table::
   :header-rows: 1
   :widths: 38 31 31

   * - order of events
     - in the core after the reset
     - at the registers
   * - ``COMMIT`` taken by the core, and seen taken by the APB side, before the reset
     - The reset drops the commit. The automatic commit follows as soon as the core's
       acknowledge has fallen, with the register contents at its start.
     - ``COMMIT`` reads 1 until the automatic commit has landed, then 0. The core drops its
       acknowledge and raises its request in one cycle, and the two may cross one cycle apart, so
       ``COMMIT`` can read 0 for one ``apb_clk`` cycle before the APB side sees the request, never
       after.
   * - ``COMMIT`` before the reset, not yet seen taken by the APB side (taken by the core or not)
     - The request is still high after the reset. The core acknowledges it without taking the
       holding register. Once the request has fallen, and the acknowledge with it, the automatic
       commit follows with the register contents at its start. A settings write that completed
       after the ``COMMIT`` and before that start is in force.
     - As above. A ``COMMIT`` write in that time gets ``apb_pslverr``.
   * - ``COMMIT`` during the reset
     - A write in the cycle in which the APB side starts the automatic commit merges with it.
       A write while the automatic commit is pending gets ``apb_pslverr`` and is ignored. A write
       before the APB side has seen the core's request starts a commit that is either still high
       when the core leaves the reset, and handled as in the row above, or reaches the core after
       it and takes the place of the automatic commit. Either way the core runs the register
       contents at the start of the commit that it takes.
     - As above.
   * - ``COMMIT`` after the reset
     - As ``COMMIT`` write against the automatic commit of a core reset.
     - As above.
   * - settings write after the start of the commit that the core takes
     - Not in force, as after any commit.
     - In the registers, and carried by the next commit.

In every row the automatic commit, or the commit that takes its place, lands within 12
``apb_clk`` cycles of the end of the core reset, and ``COMMIT`` reads 0 within 16, at 125 MHz and
at either grade. The APB side sees the core's request within 3 ``apb_clk`` cycles of the fall of
``core_rst_n``. From the cycle in which it does, the start of the automatic commit included,
``COMMIT`` bit 0 and ``STATUS`` bit 8 read 1 with no gap until that commit, or the commit that takes
its place, has landed. Software that has to know that the automatic commit has landed can therefore
poll ``COMMIT`` from 3 ``apb_clk`` cycles after it asserted the core reset. Before release 2.2 both
bits read 0 in the cycle in which the automatic commit started, and software waited the 16 cycles.

Overlapping resets
~~~~~~~~~~~~~~~~~~

The core also sees ``apb_rst_n``, through a synchronizer on ``core_clk`` of its own. If it sees both
reset pins asserted in one ``core_clk`` cycle, its reset lasts up to and including the third
``core_clk`` edge after ``apb_rst_n`` rises, one edge later than after its own pin, or until the
end of its own reset if that comes later. A core reset alone and an APB reset alone are not
changed.

At power-up both pins must be asserted together: ``apb_rst_n`` must fall at least three
``core_clk`` cycles before ``core_rst_n`` is released, so that the core sees the overlap, and it is
held for its own three ``apb_clk`` edges as usual. The two may then be released in either order. The core cannot tell a power-up reset from a later one, so an APB reset
that begins only after a power-up core reset has ended is not seen as an overlap, and the APB side
can then start a commit from the power-up contents of its registers, which the core runs. Later in
operation the two resets may be asserted and released in any order.

We need this at power-up. Until the APB reset has acted, the APB side's synchronizers, its commit
request and its registers come up in any state, and for its first one or two ``apb_clk`` cycles the
register file can start a commit from the power-up contents of its registers. In release 2.1 a core
released first could take that commit and run those contents, while the registers read their reset
values and ``COMMIT`` read 0, so ``core_rst_n`` had to be released no earlier than ``apb_rst_n``.
The rule is lifted in release 2.2. A pin held low for three cycles of a running ``apb_clk`` lets
the APB reset act at the third rising edge, before the pin rises, so a request raised by the
power-up state rose at least one ``apb_clk`` cycle before the core leaves its reset. The core
leaves its reset in the state in which a request that is still high is acknowledged and never taken
(see Core reset and commit), so that request is dropped and the automatic commit follows with the
register contents. Every request that rises later comes from an APB side that has been reset.

For example, with both pins low from power-up, ``core_rst_n`` released after 3 ``core_clk`` cycles
and ``apb_rst_n`` after 4 ``apb_clk`` cycles (32 ns at 125 MHz), the core stays in reset up to and
including the third ``core_clk`` edge after ``apb_rst_n`` rises. The APB side leaves its reset two ``apb_clk`` cycles
after the pin, sees the core's request and starts the automatic commit, which the core takes at
once. With ``apb_rst_n`` released first, nothing changes against release 2.1.

Where requests meet
-------------------

Requests that can meet on one register or resource have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``COMMIT`` write while a commit is pending
     - ``apb_pslverr``, and the write is ignored. Pending is judged at the end of the setup phase.
   * - ``COMMIT`` write against the automatic commit of a core reset
     - A write in the cycle in which the automatic commit starts merges with it, with no error.
       A later write while it is pending gets ``apb_pslverr``, as for any pending commit. The
       commit carries every write that completed before or in the cycle in which it started.
   * - Settings write in the cycle in which a commit starts
     - The write is carried by that commit.
   * - Write of 1 to an ``ERRORS`` bit in the cycle in which a new error of that bit arrives
     - The bit stays set. A bit set in an earlier cycle is cleared. Bit 20 and a new fall of lock
       behave the same way.
   * - Fall of lock against a status snapshot
     - The fall is in that snapshot or in the next one, never in neither, as for a lane error.
   * - Fall of lock against an APB reset
     - As given under Resets: bit 20 is 0 after the reset, and set again by the first snapshot
       copied after it if the fall had not been copied before the reset began.
   * - Fall of lock against a core reset
     - A fall in a snapshot taken at least one ``apb_clk`` cycle before the synchronized core
       reset reaches ``ERRORS``. In a snapshot taken later it may be lost, and a fall not yet in
       a snapshot is dropped. Because a snapshot can wait for the previous transfer,
       a fall up to 16 ``apb_clk`` cycles before the core reset may or may not set bit 20, and
       one earlier than that always does.
   * - Commit against status
     - Independent handshakes with no shared register, so the order is free. ``STATUS`` bit 8 is
       the pending state at the read's setup phase.
   * - Read against a status snapshot
     - The read returns the value before or after the snapshot, as it stood at the end of the setup
       phase. The order is free.
   * - Commit against a lane reset
     - Independent, since lane reset is outside the commit. A lane reset that drops lock while a
       commit is partly applied makes the rest apply once the output has stopped.
   * - Lane reset against traffic
     - The lane's bins are dropped from a few ``core_clk`` cycles after the write to ``LANE_RESET``
       on, no lane error bit is set on any lane (bit 20 is set if the core was locked), and output
       stops at a block boundary. Traffic on the other lanes is dropped until lock is regained.
   * - Core reset against a pending commit
     - A core reset never leaves the core on settings older than those the registers held when
       the reset ended. From release 2.1 on, every order of a settings write, the ``COMMIT``
       write, the core taking the commit and the reset has one of the outcomes given under Core
       reset and commit, under Resets. In release 2.0 and earlier, a reset that came before
       the APB side had seen the core take the commit (about three ``apb_clk`` cycles after the
       ``COMMIT`` write) let the core run that commit with the settings of its ``COMMIT`` write
       after the reset, and no automatic commit followed.
   * - Core reset against an APB reset
     - At power-up both are asserted together, and the order of release is free. Later, the order
       of assertion and release is free. Where the two overlap, the core stays in reset until it
       sees ``apb_rst_n`` high (see Overlapping resets), so it takes no commit that the APB side
       raised before its own reset acted.
   * - APB reset against a pending commit
     - The commit completes with the settings of before the reset.
   * - Block buffer reads and writes
     - Each macro has fixed write and read cycles in a four-cycle access frame, so they never meet.
       See the block buffer description (``doc/units/buffer.rst``, Access frame).
   * - Correlator store read and write
     - The read of bin 511 and the write of the next bin 0 fall in consecutive cycles, never in
       one. See the correlator description (``doc/units/correlator.rst``).
