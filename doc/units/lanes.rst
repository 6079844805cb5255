Receive lanes, aligner and resets
=================================

Each of the four bands arrives on its own source-synchronous lane, clocked by
its forwarded clock ``fwd_clk{b}``. A ``pnt_rx_lane`` registers the pins and
carries the bins into ``core_clk`` through a 16-entry FIFO. The aligner
``pnt_align`` then finds a common start of block on the four FIFO heads and
reads the lanes in lockstep, so the core sees one bin of every band per cycle
with a bin index that it counts itself. ``pnt_reset`` holds the reset
synchronizers of the block and one reset sequencer per lane
(``pnt_reset_sequencer``).

Receive lane
------------

Capture column
~~~~~~~~~~~~~~

``rx_data``, ``rx_valid`` and ``rx_sob`` go straight into plain registers on
``fwd_clk``, with no reset and no gate in front of them. These 34 registers
are the capture column that the floorplan places against the pins, and they
are the flops that the data-minus-clock spread is measured at. Nothing else
of the lane is timed against the pins.

FIFO
~~~~

The storage is 16 words of 33 bits, {sob, I, Q}, in registers on
``fwd_clk``. A word is written in every cycle in which the captured valid is
1, unless the FIFO is full or the write side is dropping (see below). Each
word is clocked through its own ``pnt_clock_gate``, whose enable is that
write decoded to the word's address, so a word takes a clock edge only when
it is written and needs no hold multiplexer. In normal traffic that is at
most once in 16 cycles. During a write-side reset the write pointer stays at 0,
so word 0 is clocked in every cycle with a captured valid, as it was loaded in
release 1.0.
``scan_en`` opens the 16 gates for scan shift. The enable comes from the
capture register, the write pointer and the synchronized read pointer, all on
``fwd_clk``. The
write and read pointers are five-bit binary counters with a registered Gray
copy, and each Gray copy crosses into the other domain through a
``pnt_sync`` of five bits. A pointer only ever steps by one, so its Gray code
changes in one bit per cycle and the far side sees either the old or the new
value. Full and empty are the usual comparisons of the own Gray pointer with
the synchronized one (full when the two top bits differ and the rest agree).

The read side is show-ahead. ``rd_data`` is the word at the read pointer,
valid while ``rd_avail`` is 1, and ``rd_en`` pops it. ``rd_avail`` is
``!empty && !flush``, so a lane in flush never offers a word. In flush the read
side pops one word per cycle by itself for as long as the FIFO is not empty.
It never loads the pointer, so the Gray code still moves by one code at a
time. ``rd_clear`` returns the read pointer to 0, and the sequencer asserts
it only while the write side is held in reset.

Overflow
~~~~~~~~

A captured valid word that meets a full FIFO is an overflow. The write side
then drops every word until it sees the FIFO empty, and writes again from the
next valid word. A FIFO that has overflowed therefore gives up its whole
backlog instead of staying full at one word in and one out, which is what
lets the aligner recover from a failed window (see below). Each overflow
flips a toggle on ``fwd_clk``, which crosses through ``pnt_sync`` and becomes
the one-cycle pulse ``overflow`` on ``core_clk``. An episode lasts at least
until 16 words have been read, so two flips are never closer than the
synchronizer can follow. The toggle returns to 0 when the write side is
reset, which always happens inside flush, so ``overflow`` is held at 0 while
``flush`` is 1.

Depth
~~~~~

With the lanes read in every cycle, a word written at the pins is read about
six cycles later: one cycle in the capture column, one to write it and the
write pointer, two or three in the synchronizer and the read itself. The
write side sees the read pointer two or three cycles late, so it counts about
six words in the FIFO even when the aligner keeps up. A lane that is six
cycles ahead of the latest lane holds six words more while locked, and one
more because the lock is taken a cycle after the sobs show (see below). Over
30 seeds of the testbench with skew 6 and phase wander, the early lanes
carried at most 12 words from pin to read. A lane held back for 10 cycles
with 13 to 15 words from pin to read never overflowed, one held back for 12
cycles always did, so about three words are left for further wander.

Ports
~~~~~

=================  =========  ==================================================
port               direction  meaning
=================  =========  ==================================================
``fwd_clk``        in         forwarded clock of the lane
``rx_data[31:0]``  in         {I, Q} from the pins
``rx_valid``       in         a bin is on ``rx_data``
``rx_sob``         in         the bin is bin 0 of a block
``core_clk``       in         core clock
``scan_en``        in         test enable of the storage clock gates and of
                             the edge count's clock gate
``rst``            in         core reset, resets the read side
``wr_reset_req``   in         level from the sequencer, resets the write side
``wr_reset_ack``   out        an edge of ``fwd_clk`` has reset the write side,
                             seen on ``core_clk``; in the first low of
                             ``wr_reset_req`` after a core reset it stays 1
                             until four forwarded edges have been seen
``rd_clear``       in         return the read pointer to 0
``flush``          in         drain one word per cycle, offer nothing
``rd_en``          in         pop the head word
``rd_avail``       out        a head word is offered
``rd_data[32:0]``  out        head word {sob, I, Q}
``overflow``       out        one-cycle pulse, a write met a full FIFO
=================  =========  ==================================================

Resets
------

``core_rst_n`` and ``apb_rst_n`` feed the data input of a ``pnt_sync`` each, on
``core_clk`` and ``apb_clk``, and ``core_rst`` and ``apb_rst`` are the
inverted outputs. Every register of the block resets synchronously, so it is
enough that an assertion is seen two cycles late. The four ``lane_reset``
bits come from the register file on ``apb_clk`` and cross into ``core_clk``
through a four-bit ``pnt_sync``.

Lane sequencer
~~~~~~~~~~~~~~

Each lane has a sequencer on ``core_clk``. ``flush`` and ``lane_busy`` are the
same signal, 1 in every state but IDLE.

=========  =====================  ==========================================
state      outputs                leaves when
=========  =====================  ==========================================
ARM        flush                  ``wr_reset_ack`` is 0, to RESET
RESET      flush, wr_reset_req    ``wr_reset_ack`` is 1, to CLEAR
CLEAR      flush, wr_reset_req,   4 cycles have passed and the lane's
           rd_clear               ``lane_reset`` bit is 0, to RELEASE
RELEASE    flush                  ``wr_reset_ack`` is 0, to SETTLE
SETTLE     flush                  after 4 cycles, to IDLE
IDLE       none                   the lane's ``lane_reset`` bit is 1, to ARM
=========  =====================  ==========================================

The write side is reset by ``wr_reset_req`` synchronized into ``fwd_clk``
inside the lane. The acknowledge comes from ``write_reset_done``, a register
on ``fwd_clk`` that takes the synchronized reset in the same edge that resets
the write side, and crosses back to ``core_clk``. A 1 there therefore means
that a forwarded edge has reset the write side. While the forwarded clock is
idle, though, every register of the lane on that clock keeps whatever it held,
at power-up any value, and after a core reset the synchronizers can still
carry levels of an interrupted sequence. A level alone proves nothing until
the clock has run long enough to replace them. A toggle on every forwarded
edge (``fwd_edge_toggle``), synchronized into ``core_clk``, shows the core
that the clock runs. In the first low of the request after a core reset, the
lane holds ``wr_reset_ack`` at 1 until it has seen four forwarded edges from
the fourth cycle of the low on, and by then each synchronizer stage holds a
value that the request sent. From then on the request changes only after the
acknowledge has followed it, so each level of the acknowledge answers the
request before it. ARM lets the write side go and waits until the registered
request is low and the acknowledge reads 0, and RESET then takes only a rise
that follows. A lane whose clock starts late, or starts and pauses, therefore
stays in ARM or RESET until its edges have reset the write side, and it never
leaves flush with its read pointer apart from its write pointer. The toggle
returns to 0 in a write-side reset, which gives it a value in four-state
simulation.

The edge count (``u_edge_sync``, ``fwd_edge_last``, ``request_low_cycles`` and
``request_low_edges``) matters only until the handshake is in step, and from
then on ``request_in_step`` masks it in ``wr_reset_ack``. It is clocked through
a ``pnt_clock_gate`` (``u_start_gate``) that is open during a core reset and
until the flag is set, so these eight registers take no clock edge in
operation. After a core reset the count waits three cycles of the low before it
counts an edge, and by then the synchronizer stages have been clocked again and
hold fresh values, the same wait that covers their values from power-up. Each
sequencer is clocked through a gate of its own (``u_gate``), open in every
state but IDLE and while a core reset or the lane's ``lane_reset`` bit is 1. In
IDLE only the sequencer's count would change, and a lane reset clears it before
it is read, so the sequencer's 16 registers take a clock edge only while the
lane is busy. ``scan_en`` opens both gates for scan shift.

The core reset holds every sequencer in ARM with ``wr_reset_req`` at 1, so the
write side of a running lane is held in reset with the core. After the core
reset, ARM lets it go and RESET resets it again. A lane with a running clock
is idle 31 cycles after the end of a core reset, against 15 in releases 2.2
and 3.0, and so before the status snapshots resume 32 cycles after it. The read pointer is cleared in CLEAR, while the write side is in
reset and ignores the read pointer it receives. CLEAR lasts at least four
cycles, so the cleared pointer has crossed before the write side leaves reset.
A core reset clears the read pointer at once, a few cycles before the write
side is reset. A full that the write side works out from the moving pointer in
those cycles can only drop words that the flush throws away, and the write
side reset then clears it. SETTLE gives the read side's copy of the write
pointer time to settle before the lane is offered again. A lane reset bit that
rises in RELEASE or SETTLE is acted on in IDLE, and one that has already
fallen again by then is lost, because the lane has just been reset anyway.

ARM, RESET and RELEASE wait for the write side, which needs the forwarded
clock. ARM and RESET count as one wait, which begins at the end of a core
reset or when the lane reset bit is seen. When a wait reaches 1024 cycles,
``lane_timeout`` pulses for one cycle, once per wait. A lane whose clock has
stopped stays busy and in flush until its clock returns, and the sequence then
completes by itself. Its write side is not held in reset while it waits in ARM,
but nothing it holds is offered, and RESET resets it once the clock runs.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=================  ==========================================================
reset              effect
=================  ==========================================================
core reset         Resets the core domain, the read side of every lane and
                   the aligner, and starts every sequencer in ARM, so each
                   lane's write side is reset too. Acquisition starts after
                   the sequencers are idle and ``cfg_ready`` is 1.
lane reset         Runs the sequence of one lane. The aligner drops lock at
                   once without an error bit and hunts again when the lane is
                   idle. The other lanes keep running.
APB reset          Resets only the APB side of the register file. No lane or
                   sequencer register is touched. Note that ``LANE_RESET``
                   returns to 0, so a lane held in reset by software starts
                   its release.
=================  ==========================================================

Aligner
-------

Hunt and lock
~~~~~~~~~~~~~

After a core reset the aligner waits until no lane is busy and ``cfg_ready``
is 1, reading and dropping every word that a lane offers. It then hunts. In
the hunt every head word that is not a sob is read and dropped, and a sob is
held at its head. The window opens in the first cycle in which some head
shows a sob. If all four heads show a sob within 12 cycles of that cycle, the
four sobs are read together as bin 0 in the next cycle and the aligner is
locked. The extra cycle keeps the head words of the other lanes out of every
read decision, so that the path to a lane's read pointer sees only its own
head word, the pointers of the other lanes and registers. If the window runs out first, the window has
failed and every held sob is dropped.

Lockstep read
~~~~~~~~~~~~~

While locked, the aligner reads all four lanes in every cycle in which all
four offer a word, and none otherwise, so a gap on one lane stalls all four.
Each read is registered and presented in the next cycle (``ALIGN_LATENCY`` =
1), with ``in_valid`` and the four bins, the bin index ``in_index`` that the
aligner counts from 0 to 511, and ``in_sob`` and ``in_last`` for index 0 and
511, which are only ever 1 together with ``in_valid``. ``in_block`` steps by
one in the cycle after ``in_last`` and keeps counting over lock losses.
``in_first`` is 1 from bin 0 of the first block after a lock through its
``in_last``.

Errors
~~~~~~

While locked, each of the following drops lock in the cycle in which it is
seen. Nothing is presented from that cycle on, ``locked`` is 0 from the next
cycle, and ``in_abort`` pulses in that cycle if some bin of the current block
has already been presented. Error bits are one-cycle pulses per lane, in the
same cycle as ``in_abort``. The read decision leaves the sob check out for the
same reason as the lock, so the four words with a wrong sob are read and
dropped.

=====================  =========================================================
error                  condition
=====================  =========================================================
``err_sob_misplaced``  the lane's head is a sob when all four are read at an
                       index other than 0
``err_sob_missing``    the lane's head is not a sob when all four are read at
                       index 0
``err_overflow``       the lane's ``overflow`` pulse
``err_starved``        the lane has offered no word in more than 12
                       consecutive cycles in each of which another lane
                       offered one, or an overflow pulse arrives while the
                       lane is empty and another has data
=====================  =========================================================

The second case of ``err_starved`` names the cause of an overflow. A lane
that stops feeds no more words, the lockstep read stops, and an early lane
fills before the 12-cycle limit runs out (as the ``stopped_clock`` run shows
when the rule is taken out). The overflow of
the healthy lane is then reported as starvation of the empty one, and
``err_overflow`` stays 0.

A lane that becomes busy drops lock in the same way but with no error bit. An
overflow while the aligner is unlocked is no error.

Recovery from a failed window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sob held for the whole window leaves its lane 12 words behind the others,
and a read of one word per cycle against one write per cycle never takes that
backlog back. The next window then starts with the lanes further apart than
their skew, and can fail again. For example, take continuous traffic with lane
3 four cycles ahead of the others, and a lane reset of lane 3 whose flush ends
just after lane 3's sob went by. The hunt starts, lanes 0 to 2 hold their sobs
for 12 cycles and the window fails. With 12 unread cycles plus the six-cycle
round trip those FIFOs fill and stay full with about 10 words of backlog. In
the next block lane 3's sob comes 14 cycles ahead of the others, that window
fails too and lane 3 fills. From then on lane 3 loses four words in a full
FIFO while its sob waits, lock is declared on a short block, and the next sob
comes four bins early and drops lock again, until the lanes are reset.

Lost locks leave a backlog too. While locked, every lane but the latest holds
words to make up its skew. When one lane is reset, the others keep theirs, and
the next lock adds the skew against the reset lane on top. Each lock also adds
one word on every lane for the cycle between the sobs showing and their read.
Over a few lane resets an early lane then fills while locked.

We therefore have the following rule. After a failed window or any lost lock,
the aligner reads nothing for 24 cycles (STALL). Under continuous traffic
every FIFO overflows in that time, however full it was, and so drops
words until it has been read empty. The aligner then reads every lane until
each one has been seen empty at least once (DRAIN), and goes back to waiting
and hunting. From then on each lane's words reach the head as soon as the
pointers allow, so the next sobs arrive within the skew of the lanes. A lane
with gaps in its traffic may not fill in the stall, but it empties in the
drain. If a lane has not been seen empty within 63 cycles of the drain, the
stall is repeated, which happens when a lane leaves reset late in the stall
and fills too little to overflow. The overflows of the stall can take a sob
from some lanes and not from others, and the next window then fails once
more, so a lock can take one block longer.

Both halves are needed. Without the drop to empty in the lanes the drain never
ends under continuous traffic, and without the stall the backlog after a lane
reset grows until an early lane overflows while locked.

==============  ==================================  =============================
state           reads                               next
==============  ==================================  =============================
WAIT            every offered word                  HUNT when no lane is busy and
                                                    ``cfg_ready`` is 1
HUNT            every head that is not a sob        LOCKED, STALL on a failed
                                                    window or a busy lane
LOCKED          all four when all offer a word      STALL on an error or a busy
                                                    lane
STALL           none, for 24 cycles                 DRAIN
DRAIN           every offered word                  WAIT when every lane has been
                                                    empty, STALL after 63 cycles
==============  ==================================  =============================

Ports
~~~~~

=============================  =========  =========================================
port                           direction  meaning
=============================  =========  =========================================
``clk``, ``rst``               in         core clock and core reset
``lane_avail[3:0]``            in         ``rd_avail`` of each lane
``lane_data[3:0][32:0]``       in         head word of each lane
``lane_busy[3:0]``             in         lane in reset or flush
``lane_overflow[3:0]``         in         overflow pulse of each lane
``cfg_ready``                  in         the commit after a core reset has landed
``lane_rd[3:0]``               out        ``rd_en`` of each lane
``in_valid``                   out        one bin of each band is presented
``in_data[3:0][31:0]``         out        {I, Q} of each band
``in_index[8:0]``              out        bin index of the presented bins
``in_sob``, ``in_last``        out        index 0, index 511, with ``in_valid``
``in_block[5:0]``              out        count of completed blocks
``in_first``                   out        first block after a lock
``in_abort``                   out        pulse, lock lost in mid-block
``locked``                     out        locked
``err_*[3:0]``                 out        error pulses per lane, see above
=============================  =========  =========================================

Verification
------------

The unit testbench ``tests/unit/lanes/lanes_tb.sv`` (file list
``tests/unit/lanes/files.f``) connects ``pnt_reset``, four lanes and the
aligner as the top level does. ``core_clk`` and the forwarded clocks run at
the period of ``+period_ns``, rounded to whole picoseconds (941 ps by default,
842 ps for the faster grade). Each forwarded clock starts from its own phase,
and its phase wanders in a triangle of up to 470 ps at 1 to 3 ps per cycle,
so the crossings see every phase against ``core_clk``. The wander is given in
picoseconds and is the same at both periods, so at 842 ps it reaches 0.56 of a
cycle instead of 0.5. The pins change on the forwarded edge itself, so this
testbench has no receive window. The ±200 ps window is modelled by the
top-level testbench and held by the constraints at both grades. Each
lane sends continuous blocks whose position, lane number and a check field are
coded into the bin, and the lane's skew is an offset of that position. A
stopped clock is gated low while its lane keeps counting, so the lane comes
back at the right place.

The testbench checks in every cycle that no empty lane is read, that every
word read is intact and follows the previous one unless an overflow or a busy
lane came between, that a presented bin is the word read in the cycle before
on all four lanes, that the four bins have the presented index and one block
number, that presented blocks are consecutive and lock starts at bin 0, and
that ``in_sob``, ``in_last``, ``in_first``, ``in_block`` and ``in_abort``
follow the rules above. Once the core reset has acted, no control output may
be unknown. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a run
without ``+test`` runs all but ``stopped_clock`` and ``late_clock``, which need
clocks that are stopped from power-up.

======================  ============================================================
run                     case and pass condition
======================  ============================================================
``test=lock``           Core reset released at 24 points of a block for lane skews
                        of 0, 3 and 6 cycles. Lock within 1024 cycles of the
                        release, no error bit, no lock loss for 700 cycles.
``test=lane_reset``     Each lane reset alone in mid-traffic, twice, skew 6. Lock
                        lost exactly once and regained within 1536 cycles, no error
                        bit on any lane.
``test=nearly_full``    Each lane first overflowed once, then held back 10 cycles so
                        that at least 13 words are in flight, then reset. No
                        overflow pulse on any lane, then lock with no error bit.
``test=wander``         Skew 6 with the widest wander over 40 blocks. Never an
                        overflow or a lock loss.
``test=lost_sob``       The failed-window case above, with the release of lane 3
                        swept over 24 cycles around its sob. Lock regained within
                        1536 cycles and held for two blocks with no error bit, and
                        at least one failed window seen over the sweep.
``test=errors``         Locked with skew 6, then three disturbances, each followed
                        by a lock within 1536 cycles and two clean blocks. Lane 0
                        skips four words in mid-block: ``err_sob_misplaced`` on
                        lane 0 and ``in_abort``. Lane 3 sends one block without
                        a sob: ``err_sob_missing`` on lane 3 and no ``in_abort``.
                        All four lanes held from the aligner for 10 cycles:
                        ``err_overflow`` on the earliest lane, no starvation.
``test=stopped_clock``  Lane 2's clock stopped from power-up: one ``lane_timeout``
                        pulse after at least 1000 cycles, no lock, lock once the
                        clock starts. Then the latest lane's clock stopped in
                        mid-traffic: ``err_starved`` on that lane alone, one
                        timeout after its lane reset, lock again once the clock
                        returns.
``test=starve``         Each lane in turn paused for 9 and for 30 forwarded edges
                        while the others run, with no FIFO filling. Lock holds
                        through the short pause, and drops in exactly the 13th
                        empty cycle of the long one, with ``err_starved`` on that
                        lane alone, ``in_abort`` and no overflow.
``test=late_clock``     All four clocks held low from power-up, with the last stage
                        of each write side's reset synchronizer forced to 1 and the
                        write pointers to 4, 11, 19 and 30, and started together
                        1300 cycles after the core reset, skew 0 to 3 and no wander.
                        One ``lane_timeout`` per lane, after at least 1000 cycles.
                        No word offered before the lane has written one, every word
                        read was written at least two cycles before and follows the
                        previous one, lock within 1536 cycles of the start with no
                        error bit, and the pin-to-output delay of every lane equal
                        to the one after a later core reset. Then all four clocks
                        stopped for 300 edges once bin 511 of a block is in the
                        FIFOs: lock kept, no error bit. With ``+random_start`` the
                        power-up state is left to the simulator, and with
                        ``+gap_cycles=N`` lane 0's clock pauses for N cycles
                        after its first two edges.
======================  ============================================================

``make late_clock RTL_DIR=...`` runs ``late_clock`` in both simulators at both
periods and the 40 random power-up states on an RTL folder. On the RTL of the
current releases (``rtl/`` with ``eco/rtl.patch``) every run passes. Lock comes
143 to 145 cycles after the clocks start, and the pin-to-output delays (9759,
6576, 8148 and 7737 ps on lanes 0 to 3 at 941 ps, 8720, 5834, 7208 and 6896 ps
at 842 ps) are those of a core reset. ``make late_clock_unfixed`` runs it on
``rtl/`` as it stands, the RTL of releases 2.2 and 3.0, and passes only if the
testbench reports the fault: at the first read of lane 0 the simulator reports
an unknown word and Verilator the zeros of an unwritten word, and 34 of the 40
random states fail.

``make all RTL_DIR=... BUILD=...`` runs the default runs and ``stopped_clock`` on
an RTL folder. On RTL with the lane start fix the testbench connects ``scan_en``
of ``pnt_reset`` and its scan run expects 72 clock gates instead of 64 (the
Makefile defines ``PNT_LANE_START_GATES`` when the lane has ``u_start_gate``).
Without that connection the scan run fails on the patched RTL with "68 of 72
clock gates passed the clock with scan_en at 1". The scan run also counts the
edges that the edge counts' and the sequencers' gates pass in 100 cycles with
every lane idle and locked, which must be none, and ``make gates`` holds an edge
count's gate and a sequencer's gate open and another sequencer's gate deaf to
``scan_en``, each of which fails the run ("passed 100 edges in 100 cycles", "held
a clock edge with scan_en at 1"). On ``rtl/`` with ``eco/rtl.patch`` every run
passes at both periods, seeds 1 to 3.

The testbench also checks at every forwarded edge that only the written FIFO
word changes, to the captured bin, and ``make gates`` holds single word gates
open or shut, each of which must fail the bench.

A run takes ``+seed=N`` for other clock phases and wander rates. Every run but
``late_clock`` passes at both periods in the simulator (seeds 1 to 3) and in Verilator (seeds
1 to 30). At 842 ps the early lanes carried up to 13 words from pin to read in the
``wander`` step of three seeds, one more than at 941 ps, and never overflowed.
Together the runs reach every line and every branch of the four modules, as
Verilator's line and branch coverage counts them. Lock came at most 648 cycles after a core reset was released and at most 640
cycles after a lane reset ended.

The checks were seen to fail on altered RTL. The aligner without the stall
and the lanes without the drop to empty, which is the design before the rule
above, fail ``lost_sob`` at a lead of 7 cycles with lane 3 overflowing while
locked, and fail ``lane_reset`` with an overflow on lane 1. The lanes without
the drop to empty alone never lock again in ``lost_sob``, and the aligner
without the stall alone fails ``lane_reset``. A 5-cycle window fails
``lock``, a 900-cycle timeout fails ``stopped_clock``, an overflow not masked
in flush fails ``nearly_full``, and an overflow reported on the full lane
instead of the empty one fails ``stopped_clock``. Swapped sob error bits, an
``in_abort`` at bin 0 and a lost overflow error each fail ``errors``, and a
lane that offers words in flush makes a control output unknown in
``stopped_clock`` in the simulator. Changes that only matter when a
synchronizer goes metastable (a shorter SETTLE, or a read pointer cleared
before the acknowledge) pass, as RTL simulation cannot show them.

Synthesis
---------

Each module was synthesized alone at the slow corner (SS, RVT only) with the
block's dont-use list, and the four lanes, the aligner and ``pnt_reset``
together, to time the paths from the read pointers through the head words
into the aligner and back.

==================  =====  =========  ===========================================
module              cells  registers  note
==================  =====  =========  ===========================================
``pnt_rx_lane``     2100   610        528 of the registers are FIFO storage
``pnt_align``       737    204        128 of them hold the presented bins
``pnt_reset``       344    72
all of them         9524   2716       worst path from a lane's read pointer
                                      through its head sob to the window timer,
                                      met at 941 ps, about 360 ps to spare in
                                      a build for speed
==================  =====  =========  ===========================================

The head word is read straight out of the storage, which is clocked by the
forwarded clock, so the paths from the storage through the aligner are
crossings. The block constrains them to 600 ps (a synchronized crossing), and
with that limit the worst one (storage to the aligner's window timer) arrives
after 390 ps in a build for speed, leaving about 180 ps for the wire from the
lane to the aligner.

With a hold multiplexer in front of each storage flop the lane took about
2,100 cells, more than the plan's 1,400. The storage is now clocked through
one gate per word instead, which leaves the 16-to-1 read multiplexer on each
of 33 bits and brings a lane to 1,085 cells in the whole block's synthesis
(4,340 for the four), at the price of one clock gate level between the
forwarded clock's tree and the storage.

A test of the gates needs a word that is written while another word holds
data still to be read. An enable stuck at 1 overwrites that word with the
current capture, and one stuck at 0 leaves a stale word, and either way the
check that every word read is intact and follows the previous one fails. The
``nearly_full`` and ``wander`` runs keep up to 12 words in flight, so every
word is written while others wait.
