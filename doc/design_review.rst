Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was shown with a failing case and fixed in the plan. A second round of cases,
also found by reading the plan, follows as R2-1 to R2-3. The last column names the testbench run
(``+test=NAME`` of ``tb/pnt_tb.sv``), the assertion or the layout run that covers the fix.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Band 1 at +0.1 turn against band 0. Accumulating a·conj(b) measured −0.1 turn, and
       rotating by (cos θ1, −sin θ1) turned band 1 a further 0.1 turn, leaving 0.2 turn of error.
     - serious
     - Accumulate conj(a)·b with a the lower band and b the upper, so θb is band b's phase
       against band 0, and rotate by (cos θb, −sin θb).
     - run ``offsets``: constant LO offsets on bands 1 to 3 come back aligned to band 0;
       the case generator checks the same property on the model.
   * - DR-2
     - The kit's SRAM models OR each write into the old word. A correlator tag read back
       wrong and buffer slots read back the OR of two blocks from block 4 on.
     - serious
     - Own behavioural model of each macro with a plain overwrite, one-cycle read and unknown
       data after a cycle with no read. Wrappers take read data only in the cycle after a read.
     - run ``workload`` (over 16 blocks, every slot and store word rewritten at least twice),
       on RTL and on both netlists.
   * - DR-3
     - Smoother updates drawn as overlapping on the one shared datapath.
     - minor
     - Updates run one after another from cycles 28, 76 and 124 of the schedule, vectoring
       results held until used.
     - RTL assertion that an update starts only on a free datapath; measured latency in run
       ``workload``.
   * - DR-4
     - The correlator store's read for bin 511 and the write of the next block's bin 0 fall in
       consecutive cycles of a single-port macro.
     - minor
     - The write path is never shorter than the read path, and the store's wrapper asserts
       that no cycle asks for both.
     - wrapper assertion, live in every run with back-to-back blocks.
   * - DR-5
     - A lane in flush looked empty, the lockstep read stopped all lanes, and a healthy lane
       overflowed and set an error.
     - serious
     - A lane in reset or flush drops lock at once with no error bit, all FIFOs drain while
       unlocked, and acquisition waits until no lane is busy.
     - run ``lane_reset``: each lane reset alone in mid-traffic, no error bit, lock within three
       blocks, no partial output block.
   * - DR-6
     - After a core reset with lane 3 five cycles late, sobs of different blocks were paired and
       lock never held.
     - serious
     - Lock only when all four heads show a sob within 12 cycles of the first; a sob that has
       waited 12 cycles is dropped; overflow is an error only while locked.
     - run ``core_reset``: released at several points of a block with lane skews of 0, 3 and 6
       cycles, lock within two blocks with no error bits.
   * - DR-7
     - A lane whose forwarded clock never starts gave no block boundary, so no status reached the
       register file and a commit carrying the lane reset could never land.
     - serious
     - Status captured by a free-running 512-cycle timer and on any change of lock or error
       bits; a commit takes effect at once while unlocked; lane control crosses outside the
       commit.
     - run ``clock_stop``: one forwarded clock stopped from power-up, another in mid-traffic;
       status, interrupt and recovery by lane reset.
   * - DR-8
     - With apb_pready always 1, a write during the APB reset, or in the first cycle after it,
       completed and was lost.
     - serious
     - apb_pready is held low and nothing is accepted while the register file's reset is
       asserted; a port and its registers share one reset signal.
     - run ``apb_reset``: accesses during the reset and in the first apb_clk cycle after it.
   * - DR-9
     - The vectoring magnitude was taken after normalization, so noise looked like a full-scale
       tone, and a zero correlation divided by zero.
     - serious
     - Vectoring returns its shift, R and the floor test use the denormalized magnitude, and a
       count of zero or a magnitude at or under the floor skips the measurement.
     - run ``quiet``: a crossover with no signal and one with an exactly zero correlation, where
       the filter only predicts.
   * - DR-10
     - A commit at a block boundary mixed settings inside one block's processing.
     - minor
     - Each unit takes new settings when it starts work on the first block after the commit;
       acquisition waits for the commit that follows a core reset.
     - run ``commit``: a commit in mid-traffic changing the shift and N0 together, matched bit
       for bit by the model.
   * - DR-11
     - Loading the read pointer in flush moved its Gray code by several bits, and the write side
       could flag full.
     - minor
     - Flush drains one entry per cycle; the read pointer is cleared only while the write side
       and its synchronizer are held in reset.
     - run ``lane_reset`` with the FIFO nearly full, no overflow flagged.
   * - DR-12
     - The macro rows did not fit between the strips, and a smaller synthesis overlapped.
     - serious
     - The middle is fixed at about 90 um and the strips take the rest.
     - floorplan check in CI on the placed design.
   * - DR-13
     - The 700 ps stage budget left out clock-to-output, setup and skew.
     - serious
     - 640 ps of logic and wire per stage, registered SRAM inputs and outputs, at most 30 ps of
       adverse skew between regions.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty (runs/).
   * - DR-14
     - Utilization measured over the die and before the scan swap read 54.9%.
     - minor
     - The core is (scan-swapped cells + taps + macros) / 0.53, margins outside it.
     - floorplan check in CI on the placed design.
   * - DR-15
     - FIFO depth counted pointer synchronization once; the write side saw 15 of 16 entries.
     - minor
     - Lane skew at the pins limited to 6 cycles, leaving two entries spare at depth 16.
     - run ``skew``: 6 cycles of lane skew with phase wander, no overflow in a long run.
   * - DR-16
     - The east output budget was written as 420 ps against the 450 ps output delay.
     - minor
     - 450 ps is constrained; the inside path has at most 463 ps from the mean clock arrival.
     - sign-off's sdc and slack checks in mode func.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A sob lost in flush while the other lanes arrive 4 cycles later: the failed window leaves
       a backlog in the FIFOs that never drains, and lock fails on every later block.
     - serious
     - After a failed window or any lost lock the aligner stops reading for 24 cycles, so
       every FIFO overflows and drops its backlog, then reads every lane until each has been
       seen empty, and only then hunts again. A lane that overflowed drops every word until it
       has been read empty (:doc:`units/lanes`).
     - run ``skew``, and the lane unit run ``lost_sob``, which fails on the planned design.
   * - R2-2
     - A commit lowers the correlator shift and raises N0 to match. The block correlated with the
       new shift was filtered with the old N0, so R was 64 times too small for one update.
     - serious
     - The CORDIC and smoother take new settings at T0 of the first block correlated with them;
       the rotators at that block's output start.
     - run ``commit``, matched bit for bit by the model.
   * - R2-3
     - A second commit overwrote settings that the rotators had not yet taken, and a commit just
       after lock dropped took effect in the middle of an output block.
     - serious
     - A commit is acknowledged only once the rotators have taken it, and a later commit is
       refused until then. While unlocked, a commit applies once no block is being output.
     - run ``commit`` (a second COMMIT while one is pending gets pslverr).

Changed clock plan
------------------

The clock tree of the plan changed after the first layouts (region taps gave 174 ps of skew), so
the changed "Clock trees" section was reviewed again in the same way, from the requirements and the
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - SRAM clock pins 50 ps ahead of registers that may sit anywhere in a 40 ps window give a
       spread of 90 ps over all core_clk sinks, and the tap moves in whole buffer levels, so the
       offset can reach about 60 ps.
     - serious
     - Skew is defined over the flip-flops of core_clk; the SRAM offset is intended, stated as 20
       to 60 ps, and every path into or out of a macro is timed with it.
     - own check ``clock_report`` (skew over flip-flops, macro offsets listed); sign-off slack at
       SS and FF.
   * - R3-2
     - The west branch ends about 10 ps after the east one, so with a 40 ps bound below the
       branches a west launch is up to 50 ps late, not 30.
     - minor
     - The plan budgets 50 ps of adverse skew and shows a 640 ps stage still closing with about
       10 ps to spare.
     - sign-off slack at SS (runs/06: +29.1 ps).
   * - R3-3
     - Insertion and skew figures differed between two sections (270/50 and 300/60 ps), and the
       wire to the far sinks is about 370 um, not 300.
     - minor
     - One set of figures, with the path length worked out.
     - own check ``clock_report`` on the routed database.
   * - R3-4
     - "Chains 0 to 3 hold lanes 0 to 3" and "a chain never leaves its clock domain" contradict,
       since a lane also has core_clk registers; a step from a forwarded-clock register to a
       core_clk register would need about 120 ps of hold buffering in shift mode.
     - minor
     - Chains 0 to 3 hold only the forwarded-clock registers; the lanes' read sides are on the
       core chains.
     - own check ``scan_shift`` and the floorplan check's chain domains.
   * - R3-5
     - The schedule's text gave 59 cycles after the last step and a serial sum of 277, which the
       listed steps do not give.
     - minor
     - Written out: 63 cycles after the last rotation, and 277 with the five cycles of coefficient
       load, rotator and output register.
     - run ``workload`` (measured latency).

Clock gating of release 1.1
---------------------------

Release 1.1 clocks the register groups that load in fewer than half of the cycles of a block, and
the SRAM macros' clock pins, through clock gates. The change (the register gates and the macro gates
as first committed) was reviewed before layout in the same way, from the requirements, the plan and
the change alone. A later RTL commit, which put the FIFO storage into a packed array and moved the
rotators' next coefficient pair back to the free clock, came after the review and was not part of
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The unit testbenches stopped at elaboration: their file lists lacked the clock gate wrapper
       and the kit's gate cell, and several left the new ``scan_en`` ports open, so the unit step of
       CI failed.
     - serious
     - File lists and benches updated, with the kit's cell model read by path, and each bench
       given tests of its gates with ``scan_en`` at 0 and at 1.
     - CI step ``unit``; each unit's ``make gates`` runs, in which a gate held open or shut must
       fail the bench.
   * - G-2
     - Each FIFO word gate (ICGx1) driving 33 registers took 133 to 138 ps at SS, so with the tree
       above it the words came about 150 ps after the forwarded clock pin, against 120 ps.
     - serious
     - The layout gives the word gates a strong cell, keeps them off the tree and feeds each half
       of a lane's gates from a driver on the pin buffer's net; the lane's free registers are
       delayed at their tree root to meet the words.
     - own check ``clock_report`` (forwarded insertion at SS and FF) and ``lane_spread``; sign-off
       ``clocks`` (clock slew).
   * - G-3
     - An ICGx1 driving a macro's 25 fF clock pin gives a 385 ps slew, over the macro's 227 ps
       limit, and puts the pin 75 to 115 ps after the registers at its pins, so hold fails there.
     - serious
     - The layout gives each macro gate a strong cell and hangs its clock input on the tree net
       that brings the macro pin closest to 50 ps ahead of its registers, in place of the macro's
       own buffer.
     - the tree stage's aim of each macro (``cts:`` lines) and the own ``clock_report`` record of
       each macro pin; sign-off ``electrical`` and ``slack``.
   * - G-4
     - Eleven smoother gates (four multiplier stages, two NOISE_N0 stages, five temporaries) held
       open change no output, so a stuck-at-1 enable there is invisible to output checks.
     - minor
     - The plan and the smoother description say so. The unit benches count each gate's clock
       edges against the loads per block that the descriptions give.
     - smoother unit bench (edge counts, ``make gates``); the check of gated clock edges over the
       sustained workload in ``tests/unit/gating``.
   * - G-5
     - Counts and statements in the documents disagreed with the RTL (the snapshot's reset, small
       ungated groups, CORDIC and smoother counts, word 0 during a write-side reset).
     - note
     - Text corrected.
     - reading only.
   * - G-6
     - The 5.5 mW saving counted an even share of the whole clock network per register, so it is an
       upper bound.
     - note
     - Given as an upper bound; the saving is taken from the power run of the laid-out block.
     - sign-off ``power`` and ``make power_report`` on the release 1.1 layout.
   * - G-7
     - ``scan_en`` now reaches the test enables of 64 gates on the forwarded clocks.
     - note
     - None needed: ``scan_en`` is held at 0 in mode func and is 1 throughout mode shift, as for
       the forwarded-clock scan flops of release 1.0.
     - sign-off ``crossings``, ``constrained`` and ``slack`` in both modes.
   * - G-8
     - A gate's enable must arrive a gate delay and, for the macro gates, about 50 ps ahead of the
       registers' clock, which the 640 ps stage budget does not allow for.
     - note
     - The plan gives the shorter budget of a path into a gate's enable; the enables are single
       levels of logic after registers.
     - sign-off ``slack`` (clock gating checks) at SS.

Lock-lost interrupt of release 1.2
----------------------------------

Release 1.2 adds ``ERRORS`` bit 20 (lock lost) and ``IRQ_ENABLE`` bit 20 as an ECO on the release
1.1 layout. The change (the RTL patch, the interface description's new text and the plan) was
reviewed before the ECO was laid out, from the requirements, the plan and the change alone. The
reviewer ran its own testbench for L-2 and L-5 and the cone count of L-8; the other findings rest on
reading. The hold-off of L-2 was added after the review and was not reviewed itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - No test covered the new bit, and the release benches failed on the patched RTL: the
       register unit bench read ``IRQ_ENABLE`` with 21 bits set, and the top-level ``errors``,
       ``lane_reset`` and ``clock_stop`` tests read bit 20 that they did not expect.
     - serious
     - The patched bench expects bit 20 wherever lock is lost, and its added run ``lock_lost``
       covers every cause, each reset alone in mid-traffic with an access in the first cycle
       after it, the interrupt, the clear against a new fall and short locks.
     - sign-off ``bench`` and ``gatesim`` of the release 1.2 configuration (run 16); in scratch
       runs of the bench, ``lock_lost`` failed on the release 1.1 RTL and on a copy with the bit
       never set.
   * - L-2
     - After a core reset of 3 to 22 cycles just after a status request rose, the APB side copied
       the snapshot as little as 209 ps after the core loaded a new one, because the reset drops the
       request while the APB side can still see it for three of its cycles. This predates the
       change.
     - moderate
     - Snapshots are held off for 32 ``core_clk`` cycles after a core reset (``settle`` in the
       status transfer), and the interface description says so.
     - part ``status_after_reset`` of the run ``lock_lost`` (run 16), which in a scratch run
       failed on 24 of 32 short resets with the hold-off removed.
   * - L-3
     - The frozen check of the ECO configuration counts the removed cone cells and every added
       flop, spare flops too, as changes.
     - moderate
     - Each is listed under ``except`` with its reason.
     - sign-off ``frozen`` (run 16).
   * - L-4
     - The first text told software to discard output blocks, although every block that is output
       is whole.
     - moderate
     - The bit is described as marking a gap in the output.
     - reading only.
   * - L-5
     - What a fall just before a core reset gives could not be checked from the ports: whether it
       was put into a snapshot depends on the transfer in progress.
     - moderate
     - A row "Fall of lock against a core reset" gives the window of 16 ``apb_clk`` cycles in
       which either outcome may occur.
     - part ``lock_lost_resets``, which sweeps a core reset from 0 to 200 cycles after a lane
       reset and requires the bit to be kept at 200 and the outcomes to be monotonic.
   * - L-6
     - Wording: "whatever its cause" against the core reset, "if the block was locked", the lane
       reset row under collisions, the APB reset rule applying to every bit, and no way for
       software to tell release 1.2 apart.
     - minor
     - Reworded; software tells release 1.2 by writing and reading back ``IRQ_ENABLE`` bit 20.
     - reading only.
   * - L-7
     - If all four lanes stop together nothing starves, so lock is kept and no bit is set.
     - minor
     - The interface description states the condition.
     - reading only.
   * - L-8
     - ECO hazards: the first cone count re-derived the APB address decode (80 cells), the status
       register ``pending_lock_lost`` must stay on the free clock and not join the collected
       errors' gate, and the paths into ``snap_errors[20]`` need a hold check at FF.
     - minor
     - Cones stop at nets whose function over a small support equals the start's (46 cells);
       ``pending_lock_lost`` is clocked from the leaf of ``locked_last``; hold is repaired on the
       extracted wires.
     - the ECO stage's change list, sign-off ``equiv``, ``frozen`` and ``slack`` at FF (run 16).
   * - L-9
     - The plan's register counts of the register file were one short.
     - minor
     - Updated in the plan.
     - reading only.

Faster grade of release 2.0
---------------------------

Release 2.0 runs the release 1.2 RTL unchanged at a faster grade, with ``core_clk`` and the
forwarded clocks at 1.1875 GHz and ``apb_clk`` at 125 MHz as before. The plan's speed grades and
cycle budget, the fast grade's constraints and every part of the RTL that counts cycles for a time
or crosses between ``core_clk`` and ``apb_clk`` were reviewed before layout in the same way. The
status hold-off of release 1.2 (L-2), which had not been reviewed, is reviewed here as R-1. Own
testbenches were run for R-1 to R-3, and the register unit bench and the top-level tests
``lock_lost``, ``core_reset`` and ``apb_reset`` at both periods. Nothing was synthesized or laid
out at 842.1 ps for the review, so R-6 and R-8 rest on the recorded figures and the plan's
arithmetic. The only RTL change of release 2.0, the rotator's operand stage, came after this review
and was reviewed on its own (P-1 to P-8 below), so every other finding that needs an RTL change
stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A core reset drops a status request that the APB side may already have seen, and that
       side still copies the snapshot and acknowledges. With a hold-off that is too short, the
       late acknowledge reaches the core after the next request has risen, and the core ends
       that transfer uncopied, with its error bits. The interface description gave only the other
       reason (a snapshot moving under the copy), which is the weaker condition, and did not say
       that the count depends on ``apb_clk``. With resets down to one cycle and no wire delay, 18
       cycles were the least that passed at 0.94118 ns and 21 at 0.8421 ns. The review's own
       bench, which missed a request ended in its first cycle, had given 16 and 18.
     - note
     - No RTL change, since 32 cycles leave 13 and 11 cycles to spare at 125 MHz. The interface
       description (Resets) gives both conditions, the bound and the least ``apb_clk`` (70 MHz at
       1.0625 GHz, 78 MHz at 1.1875 GHz). The comment in ``pnt_regs_status.sv`` still gives the
       first reason only, and is corrected with the next RTL change.
     - ``make -C tests/unit/status``, test ``cut`` at 0.94118 and 0.8421 ns. Its fault run, a
       copy of the status side with a hold-off of 16 cycles, must fail at both periods.
   * - R-2
     - A snapshot taken less than one ``apb_clk`` cycle before the synchronized core reset can be
       lost, because the reset drops its request before the APB side has sampled it. In the
       status unit bench at 0.8421 ns, 2 of 40 snapshots taken one cycle before the reset were
       kept, 37 of 40 at nine cycles, and every one from ten cycles (8.4 ns) on.
       The interface description said that a snapshot already taken is always copied and that a
       fall of lock in it always reaches ``ERRORS``.
     - moderate
     - Interface description corrected (Resets, and Fall of lock against a core reset). A
       snapshot taken at least one ``apb_clk`` cycle before the reset reaches ``ERRORS``, and a
       later one may be lost. The RTL is unchanged.
     - ``make -C tests/unit/status``, test ``loss`` at both periods with that pass condition. Its
       fault run, with the old sentence as the pass condition, must fail.
   * - R-3
     - ``NOISE_N0`` = A, ``COMMIT``, ``NOISE_N0`` = B, and a core reset before the APB side has
       seen the core take the commit (17 to 21 ns after the ``COMMIT`` write at 0.8421 ns). The
       commit request is still high after the reset, so the core runs that commit from the
       holding register and clears its own request for a commit, so no automatic commit
       follows. The core
       runs A while ``NOISE_N0`` reads B and ``COMMIT`` reads 0. This predates release 2.0.
     - moderate
     - Fixed in release 2.1 by a metal-only ECO: after a core reset the core acknowledges a
       request that is still high without taking the holding register, and keeps its own request,
       so the automatic commit follows with the register contents. Reviewed as C-1 to C-9 below.
     - The patched top-level bench, ``core_reset`` part ``commit_reset``, at both periods, which
       fails on the release 2.0 RTL (``make eco_bench``, run 18).
   * - R-4
     - The register unit bench was not brought along when release 1.2 was folded into ``rtl/``.
       It fails on ``ERRORS`` and ``IRQ_ENABLE`` bit 20 (read 0x001fffff, expected 0x000fffff,
       and 10 of 719 checks in the four-state simulator), so the CI unit step fails. With bit 20
       masked, every group passes at both periods.
     - serious
     - The bench takes 21-bit ``ERRORS`` and ``IRQ_ENABLE``, expects bit 20 wherever lock falls,
       and has a case of its own for a fall of lock.
     - ``make -C tests/unit/registers`` (CI step ``unit``).
   * - R-5
     - The locked top-level bench's ``lock_lost`` fails at ``+period_ns=0.8421`` on its own
       coverage of the clear sweep (0 clears before the copy, 1 in its cycle, 8 after it). The
       sweep starts at APB cycle 3, and at this period the copy comes at cycle 3 (cycle 6 at
       0.94118 ns). Every register and ``apb_irq`` check of the sweep passed. Its part
       ``status_after_reset`` cannot fail while the hold-off is 20 cycles or more, since the
       lanes are idle again about 20 cycles after the reset.
     - moderate
     - Fixed in the release 2.1 bench patch. The sweep places its lane resets from the status
       timer's phase, so that at both periods clears land before the copy, in its cycle and after
       it, with the three-class condition and every ``ERRORS`` and ``apb_irq`` check kept.
       ``status_after_reset`` stops one lane's forwarded clock at each reset, so ``STATUS`` changes
       after the reset, and a copy of the status side with a hold-off of 16 cycles fails it at
       0.8421 ns (12 cycles fails at both periods).
     - ``+test=lock_lost`` of the patched bench at both periods (``make eco_bench`` and the
       sign-off of both ECO configurations, run 18).
   * - R-6
     - The plan's stage budget at 842.1 ps: 842.1 − 28 − 45 − 50 − 20 = 699.1 ps, divided by
       1.05 and less 110 ps, leaves about 556 ps of logic against the 640 ps planned. The CORDIC
       micro-rotation, the correlator's accumulate loop, the multiplier's first stage and the
       shifts for S and R have 630 to 650 ps, and most are single-cycle loops of the fixed
       schedule. The placement run that the plan cites for closure is not in ``runs/``.
     - serious
     - Open until the layout. The plan gives the budget for both grades, and the placement and
       routed runs at 842.1 ps are recorded with WNS, TNS, endpoint count, SLVT share and cells.
       If repair does not close the loops, they need RTL changes (carry-save accumulation, a
       CORDIC step of two iterations, a shorter divider step).
     - Sign-off ``slack`` of ``signoff/pnt_fast.toml``, the timing wall report and the SLVT
       share on the routed layout (run 17).
   * - R-7
     - The synchronizer's resolution time shrinks by the full 99 ps, so the MTBF falls by about
       1.25·e^(99 ps/τ), a factor of about 180 for τ = 20 ps and 25,000 for τ = 10 ps. No
       document analyses it, and τ of the kit's flops at SS, 0.63 V and 100 °C is not known.
     - moderate
     - Closed in release 2.2. The plan gives the MTBF per synchronizer, class, tracker and chip at
       both grades from a SPICE characterisation of the synchronizer flop at SS. With RVT flops
       (τ 21.5 ps) the chip reached 0.9 years at 1.0625 GHz and 3 days at 1.1875 GHz against
       1e5 years, so every synchronizer flop is now LVT (τ 12 ps): 6.6e10 and 1.6e7 years. No
       third stage was needed, and the FIFO depth and latency are unchanged.
     - ``make mtbf`` on the release 2.2 layout (run 19); ``make mtbf_spoiled`` fails.
   * - R-8
     - The crossing bound of 560 ps, two thirds of 842.1 ps, was checked for the Gray pointers,
       the level signals and the held data, and is enough. The SDC comment's reason fits the
       pointers only, and the head word of an empty FIFO relies on ``lane_avail`` masking it
       without a glitch.
     - note
     - None needed. The SDC comment can give the reason for each scheme.
     - Sign-off ``crossings`` and ``slack`` of ``signoff/pnt_fast.toml`` (run 17).
   * - R-9
     - Figures given for 1.0625 GHz only: the clocks and the commit's pending time in the
       interface description, and in the plan the stage and output budgets (364 ps inside at
       842.1 ps), the input delay, SRAM and register power and the IR drop loads. Also the
       lanes description's bench period and wire allowance, the synthesis figures of the unit
       descriptions, and the clocks, SRAM power and reset bound in the integration notes.
     - minor
     - The interface description gives the clocks by grade and the pending time in cycles and
       for both grades. The plan, the unit descriptions and the integration notes are open.
     - Reading only.
   * - R-10
     - Limits agreed with the channel at 1.0625 GHz: 6 cycles of lane start skew, starvation
       after 12 empty cycles, the ±200 ps receive window and the 450 ps east output delay. If
       part of the skew is a fixed time, 6 cycles at 941 ps become 6.7 at 842 ps, which takes
       0.7 of the about three spare FIFO words.
     - moderate
     - Open. The channel confirms each figure for the faster grade, in cycles or in ps, and the
       interface description then gives it.
     - Lanes unit bench ``wander`` and ``nearly_full`` at 842 ps, once it runs at both periods
       (R-12).
   * - R-11
     - ``Q_PHASE``, ``Q_STEP`` and the phase step are per block, and a block is 431 ns instead of
       482 ns. For the same LOs a random-walk phase gives 17/19 of the variance per block, and a
       random-walk frequency (17/19)³ of the step variance.
     - minor
     - Fixed in release 2.2: the smoother description gives the settings per block, their values
       for the same LO noise at 1.1875 GHz (``Q_PHASE`` × 17/19, ``Q_STEP`` × (17/19)³), and
       keeps the reset values, since one netlist serves both grades and the steady-state gain
       moves from 0.920 to 0.928 with them.
     - Reading only: the figures were recomputed in the release 2.2 review (D-12). The model's
       phase-noise case was not run at both block times.
   * - R-12
     - The register, lanes, gating and latency unit benches are fixed at 941 ps, so the clock
       ratio of 9.5 has no unit coverage.
     - minor
     - Fixed in release 2.1: every unit bench takes the period from ``+period_ns`` and runs at
       0.94118 and 0.8421 ns in the unit step. At 0.8421 ns the gating bench split its blocks on
       the falling edge, where lane 3's drifting forwarded clock made a word gate count 511 to 513
       edges, so blocks are now split 100 ps after it. The lanes bench showed an early lane holding
       up to 13 words under phase wander at 842 ps, against 12 at 941 ps, with no overflow (R-10).
     - ``make -C tests/unit/lanes``, ``gating``, ``latency``, ``status`` and ``registers`` (CI step
       ``unit``); each new 0.8421 ns run was seen to fail on a planted fault.

Rotator operand stage of release 2.0
------------------------------------

At 842.1 ps the rotators' product registers were the worst routed class (run 17), so release 2.0
registers each rotator's bin and selected coefficient pair ahead of the products and sets
``ROTATOR_LATENCY`` to 3. The buffers then start reading one cycle earlier and the latency stays
256 cycles. The change was reviewed before the release layout, against the plan, the buffer,
smoother and rotator descriptions, with the unit benches of the buffers and the smoother, the
top-level bench at 0.94118 ns, the latency bench, the gate edge check and the four-state check
after reset run on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The smoother unit bench held the buffers' read start at cycle 246, so with the new stage it
       failed 583 checks, and with it the unit step of CI.
     - major
     - Fixed: the bench takes the read start and the output end from the package.
     - ``make -C tests/unit/smoother``.
   * - P-2
     - The stage adds 208 registers on the free clock, by the plan's rule about 0.3 mW at
       1.0625 GHz.
     - minor
     - Measured instead of estimated: the standard-cell power at both grades is in run 17,
       against release 1.2's energy per block plus 10%.
     - ``make signoff`` (``power_report`` at both grades), run 17.
   * - P-3
     - The operand stage's coefficient pair always holds what the live pair holds, so 72 of its
       registers repeat the gated live pair on the free clock. Feeding the products from a free
       live pair and removing the gated one passes the rotator bench and fails both of its fault
       runs.
     - minor
     - Fixed in release 2.2: the products read the gated live pair, and the operand pair is gone
       (72 registers fewer).
     - Rotator unit bench, ``+fault=late_switch`` and ``+fault=early_switch``.
   * - P-4
     - The figures that justify the stage were in no run record, and the placed report of the
       release 1.2 RTL shows the worst rotator endpoint in the sum stage, not the products.
     - minor
     - Fixed: run 17 gives the wall before and after, placed and routed.
     - Run 17.
   * - P-5
     - Register counts of the output stage and the planned cells per unit, and the scan chain
       lengths of the integration notes, are those of release 1.2.
     - minor
     - Fixed in the integration notes for the scan chains (run 17). The planned cell counts in
       the plan are plan figures and stay.
     - Run 17, ``scan_shift``.
   * - P-6
     - The plan's serial sum leaves out the cycle from the FIFO read to time 0, so the worst case
       is 279 cycles, 9 under 288.
     - minor
     - Fixed in the plan.
     - Reading only.
   * - P-7
     - The new short register links could take hold buffers past the 300 allowed.
     - minor
     - Measured: 243 hold buffers in the release 2.0 layout, each traced by ``worst_paths``.
     - ``worst_paths`` in ``make signoff``, run 17.
   * - P-8
     - Wording of the rotator description, and no row for this change here.
     - minor
     - Fixed.
     - Reading only.

Release 2.1: core reset against a commit
----------------------------------------

Release 2.1 fixes R-3 as a metal-only ECO on the release 2.0 layout. The commit state machine of
the core side leaves a core reset in a state of its own (STALE), in which it acknowledges a request
that is still high without taking the holding register and keeps asking for the automatic commit.
The review before the ECO layout was given the requirements, the plan, the interface description
and the RTL patch, and looked for faults in the commit and reset paths at both grades. It ran its
own testbench of the register file of both releases, with random delays on every synchronizer up to
the crossing bound and random clock phase: 3,000 random orders of settings writes, ``COMMIT`` and
core resets (one in ten with an APB reset as well) at each of 0.94118 and 0.8421 ns against
125 MHz, and at 70 and 78 MHz. The patched RTL never left the core on settings older than the
registers held at the end of the reset; release 2.0 did so in 580 to 585 of each 3,000. It also
proved the spare-cell map equal to the patched next-state functions by SAT, and saw two altered
maps fail. It did not run the top-level or unit benches, a one-cycle synchronized reset, or a reset
of a locked core.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Power-up with both resets asserted and ``core_rst_n`` released after its three cycles while
       ``apb_rst_n`` is held longer. The APB side's synchronizers come up in any state, and for one
       or two ``apb_clk`` cycles it can start a commit from the register file's power-up contents,
       which the core, already out of STALE, takes. The core then runs those contents while the
       registers read their reset values and ``COMMIT`` reads 0. In the review's bench 41 and 43
       of 512 forced start states failed at the two periods (release 2.0: 217 and 224), and none
       with the core reset held 16 ns.
     - moderate
     - Release 2.1 required ``core_rst_n`` to be released no earlier than ``apb_rst_n``. Fixed in
       release 2.2: while both resets are asserted the core stays in reset until the APB reset pin
       is released (a synchronizer of ``apb_rst_n`` on ``core_clk`` and one flop in
       ``pnt_reset``), so a commit that the APB side's power-up contents start is one the core
       comes out of reset to find stale. The order of the two releases is free.
     - Unit bench ``tests/unit/reset_order``: 512 forced start states of the APB side's
       synchronizers and request register, core reset released first, at both periods and at
       the slowest APB clocks. It fails on the release 2.1 RTL (``make release21``: 52 of 512).
   * - C-2
     - ``COMMIT`` and ``STATUS`` bit 8 read 0 in the one ``apb_clk`` cycle in which the APB side
       starts the automatic commit, between the fall of the core's acknowledge and the new
       request, although the first form of the new table said that they read 1 until the
       automatic commit has landed. The first form of the top-level bench case failed on this in
       21 to 25 of its 80 steps.
     - minor
     - Fixed in release 2.2: ``COMMIT`` bit 0 and ``STATUS`` bit 8 read the pending commit or the
       core's request as the APB side sees it, so they read 1 without a gap from the request until
       the commit lands. The error response of a ``COMMIT`` write is unchanged (C-3).
     - Unit bench ``tests/unit/commit_read``, every ``apb_clk`` cycle read around each automatic
       commit at both periods; it fails on the release 2.1 RTL. The locked bench keeps its
       allowance of one dip.
   * - C-3
     - A ``COMMIT`` write during the reset after the APB side has seen the core's request gets
       ``apb_pslverr``, since the automatic commit starts in the cycle in which the request is
       seen. The table and the row of Where requests meet said that the two merge.
     - minor
     - Both rows reworded: only a write in the cycle in which the automatic commit starts merges.
     - ``commit_reset`` checks the response of its ``COMMIT`` write (run 18).
   * - C-4
     - The fix had no project test when it was reviewed.
     - moderate
     - The bench patch in ``eco/`` adds the sweep of a core reset over 48 ``core_clk`` cycles
       around the ``COMMIT`` write at both periods, and it fails on the release 2.0 RTL.
     - ``make eco_bench`` (CI) and the sign-off ``bench`` of both ECO configurations (run 18).
   * - C-5
     - The timing figures of the first form of the table (16 and 20 ``apb_clk`` cycles with a
       commit pending, 12 and 16 without) do not follow from the pending state, since a long reset
       gives the same worst case. Worst measured in the review: landed 6.8 cycles and ``COMMIT``
       at 0 after 12.2 cycles.
     - note
     - One pair of figures for every row: lands within 12, ``COMMIT`` reads 0 within 16.
     - ``commit_reset`` checks the 16 cycles at both periods (run 18).
   * - C-6
     - The crossings at both periods against 125 MHz and the slowest allowed ``apb_clk``: the
       acknowledge of a stale request ends within about 5 ns of the APB side clearing its
       request, less than one ``apb_clk`` cycle, so it is never taken for the next one.
     - note
     - No fault found.
     - The review's runs at 70, 78 and 125 MHz.
   * - C-7
     - The reason given in the patch comment and in the interface description for why a commit
       taken as new misses no settings write was the length of a write, which is not what
       matters.
     - note
     - Reworded: such a request rose at most one crossing before the end of the reset, and a
       write completes only at an ``apb_clk`` edge a cycle or more later.
     - Reading only.
   * - C-8
     - Whether the spare cells can build the change: 10 gates in two clusters, 6 to 11 µm from the
       flops, on the complements of the flops' outputs and on the reset nets that the old next-state
       logic already takes.
     - note
     - No fault found.
     - Sign-off ``equiv``, ``rtl``, ``frozen`` and ``slack`` of both ECO configurations (run 18).
   * - C-9
     - After a core reset ``state[0]`` and ``state[2]`` hold 1, and the logic in front of four flops
       changes. Scan chains, lengths and order are unchanged.
     - note
     - Test patterns are generated again from the ECO netlist (integration notes).
     - ``scan_shift`` on the ECO layout (run 18).

Release 2.2: review before layout
---------------------------------

The review before the release 2.2 layout was given the requirements, the plan, the interface
description and the RTL diff against release 2.1 (C-1, C-2, P-3 and R-11), and looked for faults
in the reset, commit and crossing paths and against the power and MTBF budgets at both grades. It
ran the register, reset-order, commit-read and buffer unit benches, the four-state check of the
RTL and a testbench of its own of ``pnt_reset`` and ``pnt_regs`` at both periods with 125 MHz and
the slowest ``apb_clk``, and timed the reset and rotator paths on a development layout of that RTL
that is not on record. It did not run the top-level bench, any part of the sign-off, the netlist
runs or the power report. The status change that came after it (a lane's busy flag takes a
snapshot at once, found when the locked bench's ``clock_stop`` failed at 0.8421 ns on the new
layout) was not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - Overlapping resets says that the two resets "may be asserted and released in any order and
       with any overlap, at power-up and later". Where requests meet (Core reset against an APB
       reset) also says that the order is free. Failing case: at power-up the APB side is out of
       reset and holds ``CORR_SHIFT`` = 1. ``core_rst_n`` is low for 3 ns, and ``apb_rst_n`` falls
       d later and is held for 4 ``apb_clk`` cycles. The core never sees the two resets low in the
       same cycle, so ``apb_reset_wait`` stays 0. The APB side then starts the automatic commit from
       its power-up contents. After the APB reset the core runs shift 1 while ``CORR_SHIFT`` reads 6
       and ``COMMIT`` reads 0, and nothing corrects this until the next commit. This happens for
       d ≥ 8 ns at 125 MHz and for d ≥ 12 or 14 ns at 78 and 70 MHz, in 24 to 27 of the 31 values of
       d (0 to 60 ns) in each of the four runs. For d ≤ 6 ns the overlap is seen and the outcome is
       right. The Ports section ("at power-up both are asserted together") already states the
       condition that the RTL needs.
     - moderate
     - Fixed in the documents: at power-up both resets are asserted together, with ``apb_rst_n``
       falling at least three ``core_clk`` cycles before ``core_rst_n`` is released, and only the
       order of release is free (interface description, Ports and Overlapping resets, and the row
       of Where requests meet). The RTL cannot tell a power-up core reset from a later one.
     - Review bench ``build/review22/tb`` (case B) at both grades, with 125 MHz and the slowest
       ``apb_clk``. No project bench covers this order.
   * - D-2
     - Overlapping resets says that the lengthened reset "lasts until it sees ``apb_rst_n`` high,
       which is two or three ``core_clk`` cycles after that pin rises". The example repeats
       "2 or 3". In simulation the first ``core_clk`` edge out of reset was the 4th after the pin
       rose, for all 20 phases at all four clock pairs. For a core reset alone it was the 3rd.
       ``apb_reset_wait`` adds one register after the synchronizer. The interface describes the
       end of a reset as the first cycle after it (Core reset and commit). By that definition the
       lengthened reset ends 3 to 4 cycles after the pin, not 2 to 3.
     - minor
     - Fixed: the interface description gives the end by edges, up to and including the third
       ``core_clk`` edge after ``apb_rst_n`` rises. The automatic commit landed 2.2 to 3.1
       ``apb_clk`` cycles after that end, inside the stated 12.
     - ``make -C tests/unit/reset_order``, which checks the fourth edge as the first out of reset
       in every power-up.
   * - D-3
     - The documents are stale after C-1. The integration notes (list at the top) still say that
       "``core_rst_n`` must be released no earlier than ``apb_rst_n``". Their Resets section says
       that later "each acts on its own domain only". The README lists the power-up order as "an
       integration rule, not a design guarantee (C-1)". The plan's Resets section does not mention
       the lengthened core reset.
     - minor
     - Fixed in the integration notes, the README and the plan.
     - Reading only.
   * - D-4
     - The integration notes give 10,899 scan flops and core chains of 709 or 710 flops. The
       synthesis of c82b400 has 10,830 flops, because P-3 removes 72 and C-1
       adds 3. The chain lengths and the test patterns therefore change, although the notes still
       describe release 2.0's chains.
     - minor
     - Fixed: the integration notes take the counts from the release 2.2 layout's ``scan_shift``
       check. Test patterns are generated from the 2.2 netlist.
     - Own check ``scan_shift`` on the release 2.2 layout (run 19).
   * - D-5
     - P-3 at 842.1 ps. In the development layout at SS the worst func setup path is
       ``g_rotator[2].u_rotator.operand_i[2]`` to ``product_ic[26]`` with +11.3 ps. From the live
       pair, the worst is ``live_sin[3]`` to ``product_qs[21]`` with +12.7 ps. The live pair's
       clock arrives at 266.4 ps and ``operand_i`` at 265.1 ps, so after the clock tree the gate
       adds nothing to the launch, which the rotator description feared it would. The products are
       again the worst class of the block, though. Release 2.0 (run 17) had +27.9 ps worst. Both
       the RTL and the flow changed since then, so the drop cannot be put on P-3 alone.
     - minor
     - None in RTL for now. The run record of the 2.2 layout should split the product class by
       start point (live pair or operand) and give the clock arrival at the live pairs. If a later
       tree makes the gated launch late, the fallback is release 2.0's P-3 proposal: the live pair
       on the free clock with a load select, and the gated pair removed.
     - Sign-off ``slack`` of ``signoff/pnt_fast.toml`` on the release 2.2 layout (run 19). Function:
       ``make -C tests/unit/buffers`` passes, and the rotator's ``late_switch`` and
       ``early_switch`` fault runs fail as they should.
   * - D-6
     - Core reset release timing. The core reset's OR output now drives the synchronous reset tree
       and the ``|| rst`` clock-gate enables. In the development layout at SS and 842.1 ps, the
       path from ``u_reset.apb_reset_wait`` through INVx1 and OR2x2 (89 ps) to
       ``g_buffer[2].u_buffer.out_bin[10]`` has +51.5 ps. The OR's glitch can be seen when
       ``apb_reset_wait`` rises at the same edge at which the synchronized core reset falls. That
       happens when the APB pin is first seen low in the last cycle of the core's own reset. Every
       use of ``core_rst`` is synchronous, and the clock-gate latches are transparent only while
       the clock is low, when the gated clock is held low. So the glitch has no effect, and the
       gating checks time the enable.
     - note
     - None needed.
     - Sign-off ``slack`` of both grades on the release 2.2 layout, with gating checks on (run 19).
   * - D-7
     - The plan has no Synchronizer MTBF section, and R-7 is still open. ``u_apb_reset_core_sync``
       adds one crossing at 1.1875 GHz. Its input changes only at APB reset edges. With τ = 20 ps,
       a 20 ps window, about 690 ps of resolution time and one edge per second, its MTBF is about
       4·10^16 s, so it does not change the budget. The two reset synchronizers reconverge in
       ``apb_reset_wait``, which the crossing check does not judge. A one-cycle difference in
       their resolution only decides whether a marginal overlap lengthens the core reset. Once
       both resets have acted, either outcome is correct.
     - note
     - The plan's MTBF table lists this crossing with its toggle rate (Synchronizer MTBF). No RTL
       change.
     - ``make mtbf`` (run 19).
   * - D-8
     - Power. P-3 removes 72 registers from the free clock, about 0.086 mW at 1.0625 GHz and
       0.097 mW at 1.1875 GHz by the plan's rule of 1.2 µW per register. C-1 adds three free
       registers and an OR, about 4 µW. Against release 2.0's 10.163 and 11.232 mW and the limits
       of 10.29 and 11.5 mW, both grades gain margin. The margins were 1.2% and 2.3%, and a new
       layout's repair moves power by more than that.
     - note
     - None. The standard-cell power of the release 2.2 layout is measured at both grades.
     - Own check ``power_report`` at both grades on the release 2.2 layout (run 19).
   * - D-9
     - C-2. ``commit_shown`` adds ``config_request_seen`` to the read only. ``apb_pslverr`` still
       follows ``commit_pending``, so a ``COMMIT`` write meets a 1 read without an error only in
       the cycle in which the automatic commit starts. The interface describes that case as a
       merge. A core reset that hits a commit already taken drops the acknowledge and raises the
       request in one cycle, so a read of 0 for one cycle can still come before the APB side sees
       the request. The table allows that, and ``COMMIT`` is settled within 3 ``apb_clk`` cycles of
       the pin at 125, 78 and 70 MHz. After overlapping resets the core's request is already seen
       when the APB reset ends, so no gap opens.
     - note
     - No fault found.
     - ``make -C tests/unit/commit_read``: no 0 in any window or while polling, in all four runs.
   * - D-10
     - ``tests/unit/reset_order`` forces every start state of the APB side. The three new
       ``core_clk`` flops (``u_apb_reset_core_sync`` and ``apb_reset_wait``) start unknown instead,
       and the bench's probe only looks for synchronizers on ``apb_clk``. With both pins low from
       time 0, ``apb_reset_wait`` is set at the third ``core_clk`` edge whatever it started at. So
       the case is safe by reasoning, but it was never simulated.
     - note
     - Fixed: the bench forces the 8 start states of these flops against every start state of the
       APB side (4,096 power-ups a run), and its probe fails on any synchronizer that the APB reset
       pin reaches on any clock and that the bench does not force. It was seen to fail with one
       such force left out.
     - ``make -C tests/unit/reset_order``, at both periods and the slowest APB clocks.
   * - D-11
     - Scan. The three new flops are ``core_clk`` scan flops in chains 5 to 15. In capture,
       ``core_rst`` is the OR of two chain flops, so ATPG controls it fully. In shift the reset
       tree toggles with the chain contents, as it did before from the synchronizer's last stage.
       The clock-gate enables that include ``rst`` are overridden by ``scan_en``.
     - note
     - None needed.
     - Own check ``scan_shift`` on the release 2.2 layout (run 19).
   * - D-12
     - R-11. The smoother table checks out. 0x00096FEB × 17/19 = 0x0008719C and
       256 × (17/19)³ = 183 = 0xB7. A two-state steady-state filter with R = 53121 gives K0 = 0.928
       and K1 = 0.0187 for the reset values, and 0.920 and 0.0166 for the scaled ones, as stated.
       The "covered by" entry of R-11 names a model run at both block times, which was not made.
     - note
     - R-11 is closed by the description and covered by reading only; the model's phase-noise
       case was not run at both block times.
     - Reading only (the review's own recomputation).

Release 2.2: status snapshot on a lane busy change
---------------------------------------------------

A change of a lane's busy flag takes a status snapshot at once (938a292), added after the review
before the layout. It was reviewed on its own against the requirements, the plan and the interface
description. The review ran the register file's unit bench and a testbench of its own of
``pnt_reset`` with its four sequencers and ``pnt_regs``, with a synchronizer model of each lane's
write side, at 0.94118 ns with 125 and 70 MHz and at 0.8421 ns with 125 and 78 MHz, 200 runs in all.
Its checks each failed once, on the RTL without the busy term (16 failures) and without the collected
errors in the snapshot (234 failures). That testbench is not kept in the repository, so rows that
name it rest on the review's runs. The review did not run the top-level bench, the status and
reset-order unit benches, synthesis, layout or sign-off. No snapshot was lost, doubled or torn. The
findings are in the interface description and the unit benches. E-1 to E-3 are fixed in the
interface description, E-10 by a new test and a mutant target of the register file's unit bench,
and E-11 is open for the RTL comment (a rewrap would start a new layout).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A short lane reset never shows in ``STATUS``. Software writes ``LANE_RESET`` = 1 << b,
       reads ``STATUS`` and writes ``LANE_RESET`` = 0, back to back. The lane is then busy for
       about 6 ``apb_clk`` cycles plus its release. If a transfer is open when busy rises, and a
       timer snapshot is enough for that, the next snapshot already finds the lane idle. Unseen in
       27 of 2000 trials at 0.94118 ns with 125 MHz, 80 of 2000 at 0.94118 ns with 70 MHz, 48 of
       2000 at 0.8421 ns with 125 MHz and 61 of 2000 at 0.8421 ns with 78 MHz. Each unseen lane was
       busy for 40 ns at 125 MHz and for 59 to 66 ns at 78 and 70 MHz. Among random lane resets,
       the longest value never shown lasted 40 ns (5.0 cycles) at 125 MHz and 77 ns (5.4 cycles)
       at 70 MHz. The new sentence
       in the interface description ("A change of lock or of a busy flag ... is in the registers
       within 16 ``apb_clk`` cycles") has no exception here. Lock has one, and has bit 20
       behind it, but no bit collects the busy flags.
     - moderate
     - Fixed in the interface description (Status): a state of lock or of a busy flag shorter
       than one transfer may never show, one of 16 ``apb_clk`` cycles always does, and software
       that must see a lane reset holds its bit that long. Collecting rises of busy in the core,
       as falls of lock are, is left for a later RTL change.
     - Review testbench (``pulse``, 20 runs). No project bench.
   * - E-2
     - A ``STATUS`` read straight after a ``LANE_RESET`` write shows the lane idle while it is
       in reset. This happened in all 2000 trials at every clock pair. With the forwarded clock
       stopped, a 1 then 0 then ``STATUS`` read showed the lane idle for 4 of 4 lanes in every run.
       That lane was stuck in reset, and its timeout bit comes only after 1024 ``core_clk``
       cycles. So software that polls for the end of a lane reset stops at its first read. The
       lane reset row under Resets says "``STATUS`` shows the lane busy" without saying from
       when.
     - minor
     - Fixed in the interface description (Resets, lane reset row): ``STATUS`` shows the lane
       busy within 16 ``apb_clk`` cycles of the write, and software waits that long before it
       polls. The core's flag rises 3 to 4 ``core_clk`` cycles after the write, and the worst time
       to ``STATUS`` measured from there was 8.9 cycles.
     - Review testbench (``pulse``, ``poll_stopped``). No project bench.
   * - E-3
     - A core reset holds every lane busy, but ``STATUS`` never shows it. The status registers keep
       their last values through the reset. The lanes go idle about 20 ``core_clk`` cycles after
       it, inside the 32-cycle hold-off, so the first snapshot already finds them idle. In 12
       runs, each of 21 core resets of 100 ``apb_clk`` cycles, ``STATUS`` never read 0xF in bits
       7 to 4. The Resets table says this ("The status registers keep their last values"), but
       the new Status sentence gives the 16-cycle bound without that exception. Lock behaves the
       same way, which was already the case before the change.
     - minor
     - Fixed in the interface description (Status): the bound holds outside a core reset and
       the 32 ``core_clk`` cycles after it.
     - Review testbench (``long_creset``). The top-level bench's ``run_status_after_reset``
       relies on the same behaviour.
   * - E-4
     - After an APB reset, a lane that stays busy (forwarded clock stopped) reads idle until the
       next timer snapshot. The longest was 53.5 ``apb_clk`` cycles at 0.94118 ns with 125 MHz,
       46.5 at 0.8421 ns with 125 MHz, and 26.5 at 70 and 78 MHz. All are within the 80 cycles
       that the Resets table gives. A lane that the reset releases (``LANE_RESET`` returns to 0)
       changes its flag and shows at once. The behaviour predates 938a292 and is specified, but the
       faster busy indication does not extend to this case.
     - note
     - None is needed. If it is wanted, the core can take a snapshot when its own synchronizer of
       ``apb_rst_n`` sees the APB reset, and the APB side copies it once its reset has ended.
     - Review testbench (``areset``, 20 runs)
   * - E-5
     - A trigger while a snapshot is in flight: none found. A change in the start or load cycle
       is already in the snapshot, because the snapshot samples the load cycle. A later change
       sets ``due``, which waits for the handshake. No snapshot was lost, doubled or torn. Every
       copy's busy value matched the snapshot taken at its load, and every busy value lasting 16
       ``apb_clk`` cycles reached ``STATUS``. The worst times were 8.76 and 8.83 cycles at 125 MHz,
       8.87 at 0.94118 ns with 70 MHz and 8.87 at 0.8421 ns with 78 MHz. Below the specified
       clock, at 0.8421 ns with 70 MHz, it was also 8.87.
     - none found
     - None.
     - Review testbench (``lanes``, ``pulse``, ``storm``, ``creset``, ``areset``, 5 clock
       pairs, 3 to 5 seeds)
   * - E-6
     - Trigger rates: none found. ``LANE_RESET`` was rewritten back to back with random values,
       with four lanes in turn, lock toggling about every 20 cycles, an error pulse about every
       30 cycles, and the timer running. The least gap between snapshot loads was 46 ``core_clk``
       cycles at 125 MHz and 79 to 82 at 70 and 78 MHz. The handshake sets that limit, and error
       pulses could already drive snapshots that fast before 938a292. No error bit and no fall of
       lock was lost, and each was in ``ERRORS`` within 16 ``apb_clk`` cycles.
     - none found
     - None.
     - Review testbench (``storm``, 12 runs)
   * - E-7
     - Hold-off after a core reset, and a core reset in mid-handshake: none found. ``start`` still
       needs ``settle[5]``, the request low and the acknowledge low, so the hold-off derivation
       under Resets is unchanged. The busy changes of the reset itself (busy in reset, idle about
       20 cycles later) fall inside the hold-off and go into the snapshot that is already due.
       Core resets of 3 to 20 cycles came at random points among lane resets, lock and error
       traffic, with 400 trials per run. After each reset window closed (hold-off plus 16
       ``apb_clk`` cycles), no busy value was late or lost.
     - none found
     - None.
     - Review testbench (``creset``, 25 runs). ``tests/unit/status`` ``cut`` for the
       handshake, with ``lane_busy`` tied to 0.
   * - E-8
     - ERRORS, bit 20 and the interrupt: none found. In a lane reset while locked, busy rises
       at edge e and the aligner drops ``locked`` at e+1. The snapshot decided at e+1 loads at e+3
       and carries busy, ``locked`` = 0 and bit 20 (``pending_lock_lost | lock_lost``) together.
       ``apb_irq`` is unchanged.
     - none found
     - None.
     - The review testbench's error and bit 20 checks in every run. The top-level bench's
       ``run_skew`` expects bit 20 after each lane reset.
   * - E-9
     - Power: ``lane_busy_last`` adds 4 registers on the free clock and the compare adds 4 XOR
       gates. By the plan's rule of about 1.2 uW a register, that is about 5 uW against the
       release 2.2 margins of 110 uW (9.49 against 9.6 mW) and 90 uW (10.51 against 10.6 mW). The
       sustained workload has no lane reset, so it takes no extra snapshot. 938a292 is an ancestor
       of c0ed095, so the signed-off layout and its power figures already include it.
     - note
     - None.
     - Run 19 power record (release 2.2)
   * - E-10
     - The unit benches do not cover the new trigger. With ``(lane_busy != lane_busy_last)``
       removed, ``tests/unit/registers`` passes at both periods (807 and 835 checks, none
       failed). ``tests/unit/status`` ties ``lane_busy`` to 0. The comment in
       ``test_status_timer`` says "no lock change and no error from here on, so only the timer
       brings the new values", which is now wrong: its ``lane_busy`` change from 0 to 6 is a
       trigger, so that part no longer tests the timer. Only the top-level bench's
       ``clock_stop``, which allows 512 ``core_clk`` cycles and failed without the change at
       0.8421 ns only, and ``run_status_after_reset`` would notice.
     - minor
     - Fixed in ``tests/unit/registers``: the timer part of ``test_status_timer`` has no busy
       change, and the new test ``busy`` makes 16 busy changes from 0 to 150 ``core_clk`` cycles
       after a timer snapshot, locked and not, each due in ``STATUS`` bits 7 to 4 within 16
       ``apb_clk`` cycles (9 at most on the RTL). ``make mutant`` removes the busy term in a copy
       of the RTL and must see ``busy`` fail in both simulators; ``make mutant_spoiled`` must
       report a comment change as not caught.
     - ``tests/unit/registers`` ``busy`` at both periods, and its ``mutant`` and
       ``mutant_spoiled`` targets (caught at 18 and 17 ``apb_clk`` cycles).
   * - E-11
     - Text: the rewrapped header comment of ``rtl/pnt_regs_status.sv`` has a 116-character
       line (line 5). The README's release 2.2 paragraph says "a lane's busy flag takes a status
       snapshot at once. The change was reviewed before layout (D-1 to D-12)", but
       ``doc/design_review.rst`` says that this change was not reviewed.
     - note
     - The README says that the busy change was reviewed after the layout review. The comment
       is left as it is, since an edit of the RTL file starts a new layout. Open.
     - Reading only.
   * - E-12
     - Crossing and timing: none found. ``lane_busy`` is the sequencers' ``flush``, decoded from
       their ``core_clk`` state registers, so no crossing is added. The new path from the state
       through the compare into ``due`` is in the signed-off layout of c0ed095.
     - none found
     - None.
     - Release 2.2 sign-off (not rerun)

Review of release 2.2
---------------------

Release 2.2 was reviewed again after its sign-off, this time on the repository as released rather
than on a change of the design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Compiled bytecode is committed: ``scripts/mtbf/__pycache__`` holds the three MTBF modules
       compiled by Python 3.11. The files are build output of one interpreter version, and an
       import of the modules writes them again, so the checkout shows changes that nobody made.
     - minor
     - The three files are removed, and ``.gitignore`` keeps out ``__pycache__/`` and ``*.pyc``.
       With the files removed but no ignore entries, an import of the three modules listed three
       untracked ``.pyc`` files in ``git status``. With the entries, the same import and
       ``scripts/mtbf/table.py --help`` leave ``git status`` without any entry under
       ``scripts/mtbf``.
     - ``git status`` after importing the MTBF modules with bytecode writing on (not in CI)
   * - H-2
     - The DRC coverage of release 2.2 (323 of 374 windows, 86.4%, over the default draw and 31
       seeded draws of run 20) rests on seeds that stand only in the text of
       ``runs/drc-windows-2.2-run20.txt``, and the script that screened and chose them is not
       kept. The coverage cannot be drawn again from the repository, and nothing shows that a draw
       folder under ``build/signoff`` is of the released GDS and of the seed its name gives.
     - minor
     - ``signoff/drc_seeds_pnt.txt`` lists the 32 draws, ``default`` being the draw without
       ``--seed``. ``make drc-windows`` (``scripts/drc.mk``) draws the listed seeds, four side by
       side on three threads each, and writes the window map with its 80% verdict. A draw folder
       is reused only when its record gives the same GDS, merged configuration, sign-off version
       and seed and its report passed with every window written, and the target fails on a
       failed or missing draw. ``make drc-seeds-choose`` screens seeds on one thread each and
       chooses them for the most windows not yet covered.
     - ``make drc-windows`` on run 20's folders (not in CI): the 31 seeded draws were taken from
       their reports, the default draw was drawn again with ``--only drc`` (32 min, the same 75
       windows as the ``--record`` run), and the map is run 20's, 323 of 374 (86.4%). It failed on
       a missing draw, on copies of a draw with the DRC check failed, with markers, without its
       report, without a window file or with another seed's record, on run 19's draws of another
       GDS, and on a draw that the sign-off could not run. ``make drc-seeds-choose`` screened 10
       seeds, and seeds 1 and 2 picked the windows of their full draws.
   * - H-3
     - The ``area_um2`` column of ``runs/runs.csv`` mixes stages. Row 20 gives 19,190 um², near
       the clock-tree stage's design area, while the rows of the other releases give the final
       layout's, and no text says what the column holds. A reader who compares run 19 with run 20
       sees the area fall by 23 um² where the final layouts differ by 18 um².
     - minor
     - The README defines the column as the final layout's design area (standard cells, taps and
       macros, without fillers) and gives the source of each row. Row 20 is 19,195 um², measured
       on its final DEF with the command the README gives, and run 19's final DEF confirms its
       19,213 um². Runs 01, 02 and 05, which never reached a final layout, are marked in their notes.
       Runs 04 and 07 have no record of their area and are named as not checked.
     - ``report_design_area`` on the final DEFs of runs 19 and 20 (not in CI)
   * - H-4
     - The chip's synchronizer MTBF takes each reset pin to change at most once a microsecond,
       but the interface description bounds the pins only by a low time of three cycles. With
       run 20's tables, a channel that pulses ``core_rst_n`` low for three ``core_clk`` cycles at
       1.1875 GHz and high for as long (an edge every 2.53 ns) leaves the chip 69,900 years
       against 1e5.
     - moderate
     - ``scripts/mtbf/table.py`` takes the rate of each reset pin (``--reset-pin-hz``, 1 MHz by
       default) and prints the least spacing of edges that keeps the chip at 1e5 years, rounded
       up: 0.000873 ns at 1.0625 GHz and 3.62 ns at 1.1875 GHz from run 20's characterisation and
       resolution times. The interface description (Resets) requires 3.62 ns at 1.1875 GHz and the
       three-cycle low time at 1.0625 GHz, and the integration notes ask the channel for it.
     - ``scripts/mtbf/table.py`` on run 20's ``make mtbf`` outputs (SPICE not run again): edges
       3.62 ns apart pass and 3.61 ns apart fail, and a rate of 0, −1, nan, inf or text fails.

Compact derivative: review of its floorplan
-------------------------------------------

The plan's section Compact derivative was reviewed before the sign-off layout by a reviewer who had
the requirements, the plan with that section, the derivative's limits, the floorplan and grid
scripts and the kit's LEF, and no run record or layout. The reviewer worked area, pins, routing over
the macros, clock insertion and skew, hold at the SRAM pins, IR drop and the west strip's density
through the plan by hand. Cases it found to hold (pin runs and corner clearance, M6 tracks over the
rows, the central channel's tracks, the core_clk path of 327 um, forwarded insertion and lane
spread, SRAM read time) are not listed. The trial layout of run 21 had been built before the
review, and its figures settle K-1, K-2 and K-6.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K-1
     - The area budget by region did not close. With the correlators, aligner and read sides
       (about 1,800 um²) in the west strip beside the fences, its 2,740 um² would be 65% full, and
       the east strip with the smoother and two rotators about 60%, both above the placer's 0.60,
       while the central channel held only the CORDIC.
     - major
     - The plan gives the density of each region from the trial layout, measured by
       ``scripts/region_density.py``: west strip 46.3%, fences 44.1%, central channel 51.2% (the
       correlators spread into it), east strip 49.6%, buffer channels 47% to 59%.
     - ``scripts/region_density.py`` on the final DEF of run 21 and of the sign-off layout
   * - K-2
     - Rotator 2 (about 430 um²) and band 2's buffer controller (about 260 um²) would fill the
       channel's 672 um² to 102%.
     - major
     - The placer puts rotator 2 in that channel and the west half of the central channel. The
       channel is at 59.1% in run 21. The plan says so and names the M6 crossing of its outputs.
     - ``scripts/region_density.py``, run 21 and the sign-off layout
   * - K-3
     - The plan's 399 pins do not match the port list, which has 397.
     - minor
     - The table's 399 are 397 signal pins and the supply pins VDD and VSS. The plan says so.
     - ``make pin_check PRODUCT=pnt_compact`` and the table comparison with the released one
   * - K-4
     - The outline is called the largest that fits, but 151.578 by 197.910 um (29,999 um², 1.3057)
       is larger.
     - minor
     - The plan states the rule with its margin: the largest with an aspect of 1.295 to 1.305.
     - ``make check PRODUCT=pnt_compact`` (outline and aspect)
   * - K-5
     - Utilization was given on mixed bases (65.3% of the core for the derivative against 51% of
       the die for the released one), and the derivative had no target for the floorplan check.
     - minor
     - One definition (cells after the scan swap, taps and macros over the core): 65.3% at the
       floorplan and 66.2% placed, against 53.4% and 54.1%. The floorplan check holds the
       derivative to its 65.3% start.
     - ``make check PRODUCT=pnt_compact`` in CI
   * - K-6
     - A macro clock lead as short as the plan's 20 ps would leave each of a macro's 138 inputs
       up to about 15 ps short of hold at FF, and could take a third of the 300 hold buffers.
     - minor
     - The clock-tree stage logs each macro's lead against its aim, and the hold buffers are
       counted and traced. Run 23: every lead within 12 ps of its aim at the clock-tree stage,
       but 34 ps late (a lead of 12 ps) at band 0's odd macro on the routed layout, and 202 hold
       buffers against 300. The fault is shown, and it is kept open for the next layout.
     - clock-tree log and ``make worst_paths PRODUCT=pnt_compact`` on the sign-off layout
   * - K-7
     - The IR figure rests on a bump map that nothing gives: the bumps are the released block's
       grid at the same offsets. At a worse offset one net could keep as few as six bumps, with up
       to about twice the drop.
     - minor
     - The plan states the assumption, and the integration notes ask the channel for its bump map.
       The drop is checked again on that map when it comes.
     - sign-off IR check on the assumed bumps; open until the channel's map is known

Lane start fix of releases 2.3, 2.4, 3.1 and 3.2
------------------------------------------------

The first RTL patch of the lane start fix took the acknowledge from ``write_reset_done`` and added
ARM, so that only a rise after a low counted. It was reviewed, before its layouts were signed off,
by a reviewer who had the requirements, the lanes description, the interface description, the
integration notes and the patch. The reviewer wrote a testbench of one lane and its sequencer that
sets the power-up values of the write side's reset synchronizer, ``write_reset_done`` and the
write pointer, runs the forwarded clock slow, fast or with a pause after its first edges, and can
apply a second core reset, and a copy of the lane testbench with a pause on lane 0's clock. The
patch of the release is the second one, which answers M-1 and M-2. The review's benches were run
again on it, and the pause is now a run of the project's lane testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The reset synchronizer's two stages keep stale values too. With stages (1, 0), a stale
       ``write_reset_done`` of 1 and a 10 ns forwarded clock, ARM took the 0 and RESET the stale
       1, and a reset that the request had sent arrived after the lane was idle: the lane offered
       31 unwritten words. 87 of 1,024 start cases failed, and late_clock failed with lane 0's
       clock pausing 8 cycles after two edges.
     - serious
     - In the first low of the request after a core reset, the lane holds its acknowledge at 1
       until it has seen four forwarded edges (a toggle on ``fwd_clk``, synchronized) from the
       fourth cycle of the low on, so every stage holds a value that the request sent, and the
       handshake is in step from then on. ARM also waits for the registered request to be low.
     - late_clock with ``LATE_GAP`` 8 (``make late_clock``), which passes on the release's patch
       and fails on the first; the review's sweep, 0 of 1,024 failing on the release's patch
   * - M-2
     - A core reset of 1 to 6 synchronized cycles with a forwarded clock slower than core_clk:
       ARM left on a 0 still in the acknowledge synchronizer, RESET took the 1s that the core
       reset had sent, and ARM's 0s released the write side during CLEAR. 108 of 1,345 cases
       failed.
     - minor
     - As M-1: after a core reset ARM waits for four edges with the request low.
     - the review's short-reset sweep, 0 of 600 failing on the release's patch
   * - M-3
     - The documents said that a lane with a stopped clock stays in reset, but in ARM its request
       is low and the write side runs from its old state once the clock returns.
     - reading only
     - Reworded: such a lane stays busy and in flush, and RESET resets its write side once the
       clock runs.
     - lanes description, interface description and integration notes
   * - M-4
     - late_clock and its random states start the clocks cleanly, so they could not show M-1 or
       M-2.
     - minor
     - late_clock gains a run in which lane 0's clock pauses after two edges (``+gap_cycles``).
       The short core reset with an off-nominal clock rests on the review's bench, which the
       project does not keep.
     - ``make late_clock``
   * - M-5
     - The request is registered, so it is still 1 in ARM's first cycle after a core reset, and
       the sequence after a core reset is longer than the lanes description said.
     - reading only
     - ARM waits for the request to be low, and the lanes description gives the measured figure:
       a lane with a running clock is idle 31 cycles after a core reset, against 15 before, and
       so before the status snapshots resume at 32 cycles.
     - lanes description
   * - M-6
     - Release 2.3 (run 24) missed the release 2.2 power targets: 10.708 mW of standard cells at
       1.1875 GHz against 10.6, and 9.675 against 9.6 at 1.0625 GHz. The edge count's
       synchronizer and last-edge register changed in every cycle, its counters and the four
       sequencers' 64 registers took every clock edge though they hold still in operation, and
       the ECO's 495 cells were SLVT.
     - serious
     - Release 2.4: a clock gate clocks each lane's edge count until its handshake is in step,
       and each sequencer's registers in every state but IDLE; the ECO puts a clock buffer after
       each new gate and raises its cells to LVT where every path through them keeps its
       margins. Release 2.4 (run 26): 10.505 and 9.491 mW; release 3.2 (run 27): 9.381 mW.
     - the own checks' power report at both grades; the lane testbench's scan run, which fails
       with a gate held open (``make gates``) or with the sequencers' scan enable left open
