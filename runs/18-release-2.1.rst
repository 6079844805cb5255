Run 18: release 2.1, metal-only ECO of release 2.0 at both grades
===================================================================

Release 2.1 fixes the commit fault of design review R-3 on the release 2.0 layout, as a block
already on masks is fixed: every cell stays where it is, fill included, and only wires and vias
change. It was built from a fresh clone of commit 30b75db with ``build/`` linked to an empty
folder. ``make signoff SIGNOFF_ARGS=--record`` rebuilt release 2.0 (final DEF SHA-256
``eb832958...``, byte for byte run 17's), synthesized the patched RTL, ran the ECO stage, signed
the ECO layout off with ``signoff/pnt_fast_eco.toml`` (1.1875 GHz) and ``signoff/pnt_eco.toml``
(1.0625 GHz) and ran the own checks at both grades. The ECO's final DEF (SHA-256 ``f23382a6...``)
equals the one of the working tree on which the DRC draws ran.

.. image:: img/18-eco.png
   :width: 100%

The ECO over release 2.0: the ten spare cells used (red), the 24 nets routed again (blue), the
other spare clusters (green); on the right the window around the change, enlarged.

The fault and the fix
---------------------

Release 2.0 wrote ``NOISE_N0`` = A, ``COMMIT``, ``NOISE_N0`` = B, and a core reset before the APB
side had seen the core take the commit left the core on A, with ``NOISE_N0`` reading B and
``COMMIT`` reading 0. The commit request was still high after the reset, so the core side took it
again from the holding register and cleared its own request for the automatic commit.

In release 2.1 the core side's state machine leaves the reset in a state of its own, STALE (state
5, a code that release 2.0 did not use). There it raises ``commit_busy`` while the request is high
and never takes the holding register, keeps ``config_request`` high and leaves ``cfg_ready`` low.
The APB side drops the request once it sees the acknowledge, and when the acknowledge has fallen
it starts the automatic commit with the register contents. The RTL change is ``eco/rtl.patch``,
which also corrects the status side's comment of R-1. The interface description gives the outcome
for every order (Resets, Core reset and commit), and the power-up order of the two resets.

Four registers change their next state, each by a term in front of its D pin, so no register is
added and no spare flop is used: ``state[0]`` and ``state[2]`` reset to 1, ``commit_busy`` follows
the request in STALE, and ``cfg_ready`` holds in STALE. The map ``eco/commit_reset.map`` gives the
gates on the flops' complements and on the reset nets that the old next-state logic already takes:

==============  ===========  ===============  ==========================================
spare cell      cell         function         farthest pin it joins (``eco_changes.txt``)
==============  ===========  ===============  ==========================================
spare_37_4      NOR2x1       state 1x1        21.6 um
spare_37_2      NAND2x1      not STALE        18.1 um
spare_37_5      INVx2        cfg_ready        15.9 um
spare_37_7      AO22x1       cfg_ready next   15.7 um
spare_37_6      INVx2        state[0] old n   13.4 um
spare_37_3      NAND2x1      state[0] next    31.8 um
spare_64_4      NOR2x1       STALE, request   18.1 um
spare_64_7      AO22x1       busy next        33.1 um
spare_64_5      INVx2        state[2] old n   15.7 um
spare_64_2      NAND2x1      state[2] next    33.8 um
==============  ===========  ===============  ==========================================

The clusters lie 6 to 11 um from the four flops (read from the release 2.0 DEF in the review, C-8);
the far pins are those of the reset nets, whose
other loads are spread over the register file. The ECO stage (``flow/eco_metal.tcl``) rewired the
spares, destroyed the wires of the 24 nets whose pins changed and routed them again by incremental
global and detailed routing, with no router violation left. It compares every cell with the start
and stops on any difference; it found none. ``scripts/def_nets_diff.py`` compared the final DEF
with release 2.0's: 24 nets differ (the 10 new nets, the 10 old nets that gained or lost a pin, the
three reset nets and the two tie nets), no special net and no component. The router moved no
neighbour. The stage took about a minute and a half.

::

  eco_metal: 10 spare cells used, 4 drives moved, farthest pin 33.8 um
  eco_metal: 24 nets to route
  eco_metal: 0 router violations left
  eco_metal: 0 cells added, removed, moved or resized
  eco_metal: slow setup WNS 23.1 ps, TNS 0.0 ps, hold WNS 13.1 ps, TNS 0.0 ps
  eco_metal: fast setup WNS 188.2 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps

The four changed endpoints have 209 to 379 ps of setup and 59 to 105 ps of hold in hand at the
faster grade (the stage's own timer on extracted wires).

The bench patch
---------------

``eco/tb.patch`` changes ``tb/pnt_tb.sv`` of the locked bench only, and keeps every check and pass
condition. Against the locked bench:

- ``core_reset`` runs a second part, ``commit_reset``, after the locked part. It writes
  ``CORR_SHIFT`` = 1, ``COMMIT`` and ``CORR_SHIFT`` = 0, and steps the core reset pin over 48
  ``core_clk`` cycles from 12 before to 35 after the ``COMMIT`` write, held 3, 9, 15 or 21 cycles,
  each step after a core reset with no commit pending. It reads ``COMMIT`` back to back, checks
  the dips that the interface description allows (one read, at most two a reset) and that it
  reads 0 within 16 ``apb_clk`` cycles of the end of the reset, checks the ``COMMIT`` write's
  response, and then sees from the XC magnitudes which shift the core runs (0 unless the
  ``COMMIT`` write came after the reset). No hierarchical reference is used.
- ``lock_lost``, part ``lock_lost_irq``: the nine lane resets are placed by the status timer's
  phase, so that at both periods the clear sweep reaches four clears before the copy, one in its
  cycle and four after it. The three-class condition and every ``ERRORS`` and ``apb_irq`` check are
  kept.
- ``lock_lost``, part ``status_after_reset``: each core reset stops one lane's forwarded clock
  while the pin is low, so ``STATUS`` changes after every reset. That lane, and only it, must show
  busy within 35 core cycles plus 16 ``apb_clk`` cycles, and the short resets act in every cycle
  from 2 to 9 cycles after a timer snapshot (40 resets).
- Helpers: named constants for the APB clock, ``set_lane_clock``, and the cycle of the core reset
  pin's release.

Runs of the patched bench outside the sign-off (Verilator from a zero start, as the sign-off runs
it, and from a random one; the four-state simulator):

==============================  ==========  ==========  ==========================================
run                             0.94118 ns  0.8421 ns   note
==============================  ==========  ==========  ==========================================
core_reset, release 2.1 RTL     pass        pass        ``COMMIT`` 0 by 13.1 / 13.2 APB cycles
core_reset, release 2.0 RTL     fail (9)    fail (9)    every failure in the commit part
lock_lost, release 2.1 RTL      pass        pass        clears 4 before, 1 in, 4 after the copy
lock_lost, hold-off 16 cycles   pass        fail (3)    snapshot lost, busy lane late
lock_lost, hold-off 12 cycles   fail (28)   fail (38)   four-state simulator
==============================  ==========  ==========  ==========================================

The first failure on the release 2.0 RTL at 0.8421 ns::

  BENCH FAIL: core_reset: cycle 41655: core reset 11 ended after CORR_SHIFT was written to 0, and
  the core runs shift 1 or the reset value

``make eco_bench`` repeats the release 2.1 and release 2.0 ``core_reset`` runs and ``lock_lost`` at
both periods in the four-state simulator, and fails unless the release 2.0 run fails in the commit
part. The first form of the commit part failed on release 2.1 too, in 21 to 25 of 80 steps, on a
one-cycle dip of ``COMMIT`` that the first form of the interface description did not allow; the
review found the same (C-2), and the description was corrected before the bench was finished.

The twelve bench runs together took 41.0 s at 0.94118 ns and 45.7 s at 0.8421 ns in Verilator on a
shared machine, against about 32 and 35 s before the patch; the sign-off's advice is 40 s.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout took 51 min 13 s; the release 2.0
layout from scratch and the ECO stage took about 5 minutes of it, each sign-off about 21 minutes.

::

  SIGNOFF PASS pnt_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pnt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
        all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
        control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  PASS  coverage     lines 1214 of 1230, branches 495 of 505
  PASS  gatesim      24 of 24 items passed
  figures (pnt_fast_eco): cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
    nets_rerouted 24, setup_slack_ns 0.027867, hold_slack_ns 0.002026, power_mw 50.439

The own checks at both grades on the ECO layout (``make signoff-own-release``, in the same run)::

  fast scan_shift PASS 16 chains, 10899 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; netlist: the same
  fast clock_report PASS SS: core_clk insertion 282.7 ps (limit 350), skew 48.0 ps (limit 80), forwarded 102.4 ps
  fast lane_spread PASS SS: 13.2 ps on lane 0 (limit 50); FF: 5.5 ps on lane 3
  fast vt_share PASS 14.9% SLVT (6679 of 44962 instances), limit 25%
  fast worst_paths PASS func SS setup 27.8 ps, FF hold 2.1 ps; 243 hold buffers (200 clock stage, 38 ECO stage)
  fast pin_check PASS 399 pins equal
  fast power_report PASS 11.232 mW in standard cells (limit 11.5 mW) and 39.207 mW in SRAMs
  base worst_paths PASS func SS setup 83.8 ps, FF hold 2.1 ps
  base power_report PASS 10.163 mW in standard cells (limit 10.29 mW) and 35.193 mW in SRAMs

The release bars ran in the same checkout after the record was committed (da7002f, which adds only
the record and the DRC script)::

  SIGNOFF PASS pnt_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (22 min 13 s)
  SIGNOFF PASS pnt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults        (21 min 44 s)

``make handoff`` (at 702c8d2, the hand-off fix that takes the ECO layout from ``ECO_DIR``)
wrote the ECO layout's GDS, netlists, LEF, SPEF, Liberty and SDC of func at both grades and shift,
and every view check passed and failed on its spoiled input, in 4 min 51 s::

  lef_release: PASS build/pnt_eco/handoff/pnt.lef is byte for byte the released abstract (932c7d82...)
  handoff-check: every view check passed, and failed on its spoiled input

CI (``.ci/run`` with an empty HOME on a fresh clone of 30b75db): 12 steps passed, 0 failed, in
1,331 s, which is over the 20-minute aim. The unit step alone took 645 s, 173 s more than in run 17,
since the lanes, gating and latency benches now run at both clocks; the new steps took 13 s
(patches and the ECO configurations' lock and design checks), 31 s (``eco_bench``) and 152 s (the
early checks of both ECO configurations side by side).

DRC
---

The DRC deck of the sign-off runs on 75 of the die's 374 windows of 10 um a draw, picked by the
seed; on the same cells a seed picks the same windows (``--seed 11`` gave the same 75 windows on
the release 2.0 and 2.1 GDS), so the seeds whose release 2.0 draws held the changed windows were
drawn first. ``scripts/drc_windows.py`` with ``--changed`` maps the wires of the 24 changed nets
(929 segments) onto the windows and onto the areas the deck ran on (each drawn window with its
halo), over the default draw of this run and 12 further ``--seed`` draws of the release 2.1 GDS
(``runs/drc-windows-2.1.txt``, with the map)::

  default draw: 75 windows, 75 not seen before, 0 markers, 75 of 374 covered so far
  --seed 11: 75 windows, 44 not seen before, 0 markers, 119 of 374 covered so far
  --seed 9: 75 windows, 28 not seen before, 0 markers, 147 of 374 covered so far
  --seed 5: 75 windows, 18 not seen before, 0 markers, 165 of 374 covered so far
  --seed 6: 75 windows, 15 not seen before, 0 markers, 180 of 374 covered so far
  --seed 13: 75 windows, 11 not seen before, 0 markers, 191 of 374 covered so far
  --seed 14: 75 windows, 8 not seen before, 0 markers, 199 of 374 covered so far
  --seed 15: 75 windows, 8 not seen before, 0 markers, 207 of 374 covered so far
  --seed 16: 75 windows, 7 not seen before, 0 markers, 214 of 374 covered so far
  --seed 17: 75 windows, 3 not seen before, 0 markers, 217 of 374 covered so far
  --seed 18: 75 windows, 0 not seen before, 0 markers, 217 of 374 covered so far
  --seed 19: 75 windows, 7 not seen before, 0 markers, 224 of 374 covered so far
  --seed 20: 75 windows, 4 not seen before, 0 markers, 228 of 374 covered so far
  drc_windows: 228 of 374 windows (61.0%) checked at least once, need 80%
  drc_windows: 12 of 13 windows that hold a changed wire checked at least once, not [(5, 13)]
  drc_windows: 929 of 929 changed wire segments lie in an area that a draw checked (window and halo)

Every changed wire lies in an area that a draw checked, and no draw found a marker. Counted by
window alone, 12 of the 13 windows that hold a changed wire were drawn. The thirteenth, the window
from 50 to 60 um across and 130 to 140 um up, holds only two upright wires of ``eco_ready_next``
and ``u_regs._4006_`` at x = 59.95 um, 40 to 50 nm from its edge, which lie in the halo of its
drawn neighbour (that window's clip starts at x = 58.77 um on the busiest layers). The share of the
whole die is under the 80% aim and stands in ``tb/pending``.

Before and after
----------------

Release 2.0 figures are run 17's, release 2.1 figures this run's. The sign-off's setup at
1.0625 GHz is the crossing bound in both; it reads +84.4 ps here against the own timer's +83.8 ps,
which run 17's table gave.

====================================  ==============  ==============  ==============  ==============
figure                                2.0, 1.0625     2.0, 1.1875     2.1, 1.0625     2.1, 1.1875
====================================  ==============  ==============  ==============  ==============
sign-off                              PASS            OPEN            PASS            PASS
sign-off ``--release``                PASS            FAIL            PASS            PASS
setup SS / hold FF, func (ps)         +83.8 / +2.0    +27.9 / +2.0    +84.4 / +2.0    +27.9 / +2.0
standard cells / SRAMs at SS (mW)     10.16 / 35.19   11.23 / 39.21   10.16 / 35.19   11.23 / 39.21
static IR drop at SS                  1.12%           1.25%           1.12%           1.25%
mutants all, control (caught)         pass            open            30/30, 19/20    30/30, 19/20
cells added / removed / moved         -               -               0 / 0 / 0       0 / 0 / 0
nets routed again                     -               -               24              24
core_clk insertion / skew SS (ps)     282.7 / 48.0    282.7 / 48.0    282.7 / 48.0    282.7 / 48.0
hold buffers                          243             243             243             243
====================================  ==============  ==============  ==============  ==============

Not run or not met
------------------

- DRC of the whole die: 228 of 374 (61.0%) of the windows over the default draw and 12 seeded draws,
  against 80% (``tb/pending``, ``drc_windows``). Each draw took 14 to 25 minutes on three cores
  beside the sign-off runs, and the later ones added 7 to 10 windows each.
- The twelve bench runs together took 41 and 46 s in Verilator against the sign-off's advice of
  40 s; the commit part was cut from 80 steps to 48 for it.
- CI took 22 min 11 s against its 20-minute aim (above).
- The review's power-up case (C-1) has no project bench: the simulator starts synchronizers
  unknown, not in a chosen state. It is an integration rule instead.
- ``COMMIT`` can read 0 for one ``apb_clk`` cycle when the automatic commit starts (C-2). It is
  stated in the interface description; a read-path change was not made, since it was not needed
  for the settings in force and the spare cells were kept for it.
- The landing of the automatic commit (12 ``apb_clk`` cycles) cannot be seen at the ports; the
  bench checks the 16 cycles for ``COMMIT`` reading 0 (measured 13.1 and 13.2 cycles).
- No test patterns were generated for the ECO netlist.
- Kept open in ``doc/design_review.rst``: R-7 (synchronizer MTBF), R-10 (lane limits at the faster
  grade; the lanes bench at 842 ps held up to 13 words in an early lane, against 12 at 941 ps),
  R-11 and P-3.
- Release 2.0's own configuration at 1.1875 GHz (``signoff/pnt_fast.toml``) was not run again; it
  reads the locked bench, whose ``lock_lost`` run the rows of ``tb/pending`` keep open.
