Run 19: release 2.2, a new layout of the release 2.1 function at both grades
=============================================================================

Release 2.2 lays the block out again on all layers, in the outline and at the pins of release 2.1,
with the review findings that a metal ECO could not fix taken into the RTL, the synchronizer MTBF
analysed, and the standard-cell power brought under the release 2.2 targets. It was built from a
fresh clone of commit c0ed095 with ``build/`` linked to an empty folder: ``make signoff
SIGNOFF_ARGS=--record`` synthesized the RTL, ran every layout stage, signed the layout off with
``signoff/pnt_fast.toml`` (1.1875 GHz) and ``signoff/pnt.toml`` (1.0625 GHz) and ran the own
checks at both grades. Its final DEF (SHA-256 ``b1c114ea...``) equals the working tree's, on which
the DRC draws and the first MTBF run were made.

.. image:: img/19-final.png
   :width: 45%

.. image:: img/19-placement.png
   :width: 45%

The fold
--------

Release 2.1's RTL patch went into ``rtl/`` and its bench patch into ``tb/``, which then equals the
locked bench (4f8fe09). The release 2.1 patches, spare-cell map, ECO configurations and CI steps
stand at its commit. From a fresh clone of ab3e0dd, ``make eco_gds`` rebuilt release 2.0 (final DEF
``eb832958...``) and the release 2.1 ECO, whose final DEF is ``f23382a6...``, byte for byte run 18's,
in 9 min 23 s. The four ``pnt_fast`` rows of ``tb/pending``, written for release 2.0's bench, were
removed, since nothing fails under them any more.

RTL changes
-----------

Each change was first written into the interface description or the unit description, then made
in the RTL, and reviewed before layout (``doc/design_review.rst``, D-1 to D-12).

==================  ==========================================================================
finding             change
==================  ==========================================================================
C-1                 ``pnt_reset`` sees ``apb_rst_n`` on ``core_clk`` through a synchronizer of
                    its own. If the core sees both reset pins asserted in one cycle, its reset
                    lasts until it sees the APB pin released (``apb_reset_wait``), so the core
                    is in reset whenever the APB side's flops may still hold their power-up
                    contents. A reset alone is not changed. 3 flops and an OR.
C-2                 ``COMMIT`` bit 0 and ``STATUS`` bit 8 read the pending commit or the core's
                    request as the APB side sees it. The error response of a ``COMMIT`` write
                    keeps to the pending commit.
P-3                 The rotator products read the gated live coefficient pair; the operand pair
                    that repeated it is gone (72 registers).
R-11                Documentation: the smoother's settings per block at both grades.
status              A change of a lane's busy flag takes a status snapshot at once (4 flops).
==================  ==========================================================================

The last one was not asked for by the review. On this layout's first sign-off at 1.1875 GHz the
locked bench's ``clock_stop`` failed: it polls ``STATUS`` for 512 ``core_clk`` cycles after a lane
reset, and the lane's busy flag only reached the registers with the periodic snapshot, up to 512
cycles later plus the transfer. The same run fails on the release 2.1 RTL in the four-state
simulator, so it passed in run 18 on the phase of the timer. With the snapshot taken at once the
flag is in ``STATUS`` within 16 ``apb_clk`` cycles, and the run passes at both periods in both
simulators. This change was not reviewed by the review before layout.

The review's moderate finding D-1 was a document fault: the interface said that the resets may
be asserted in any order at power-up, but an APB reset that begins only after a power-up core reset
has ended is not seen as an overlap. The interface now requires both asserted together at power-up,
with ``apb_rst_n`` falling at least three ``core_clk`` cycles before ``core_rst_n`` is released;
the order of release is free.

New unit benches, each failing on the release 2.1 RTL (``make release21`` in each folder passes only
if the bench fails there):

=============================  ======================================================  =====================
bench                          what it does                                            release 2.1
=============================  ======================================================  =====================
``tests/unit/reset_order``     4,096 power-ups a run: every start state of the APB     52 of 512 APB-side
                               side's synchronizers and request register against       states fail, in all
                               every start state of the core-side flops the APB pin    four runs
                               reaches, core reset released first, at both periods
                               and at 125 MHz and the slowest ``apb_clk``; checks
                               the settings the core runs and the edge at which it
                               leaves the lengthened reset
``tests/unit/commit_read``     88 automatic commits a run, ``COMMIT`` and ``STATUS``   fails in every run,
                               read in every ``apb_clk`` cycle around each, at both    24 to 35 one-cycle
                               periods and both APB clocks; fails on any 0             dips
=============================  ======================================================  =====================

Power
-----

The release 2.1 power report (run 18) put 3.11 mW at 1.1875 GHz in the clock network, 4.43 mW in
the registers and 3.69 mW in combinational cells, with 14.9% of the instances SLVT from the repair
at 842.1 ps. Three changes went into this layout, each judged on a layout of its own before it was
kept (setup, hold and the clock figures after the ECO stage):

- Threshold recovery in the ECO stage (``flow/threshold_recovery.tcl``). After the last repair,
  on the extracted database, logic cells with setup slack at SS move up one threshold in passes
  from 150 ps of slack down to 18 ps; after each pass the moved cells on paths under 10 ps of setup
  at SS or under the hold margin at FF go back, and a pass that breaks a slew or load limit goes
  back whole. Registers, clock gates, clock-tree cells and cells held against change keep their
  threshold. 4,918 cells moved in this layout; setup at SS went from +19.0 to +12.7 ps in the
  stage's own timing, and the SLVT share from 14.9% to 8.3%. At SS an SLVT cell leaks about five
  times an LVT one and takes about a third more energy an edge.
- The clock trees' own buffers are LVT (``clock_leaf_buffers``). The tree toggles every cycle, and
  at SS an LVT BUFx6f takes 0.45 against 0.59 of the SLVT cell's internal energy an edge in the
  kit's Liberty. core_clk insertion rose from 282.7 to 292.4 ps and skew from 48.0 to 49.7 ps.
- P-3 removes 72 registers of the free clock in the rotators.

Registers on free clocks were not gated further: the report lists 258 banks without a gate that
load in fewer than half of the cycles, 1,318 flops in all, and the targets were met without them.

=====================  ================  ================  ================  ================
sign-off group (mW)    2.1, 1.0625 GHz   2.2, 1.0625 GHz   2.1, 1.1875 GHz   2.2, 1.1875 GHz
=====================  ================  ================  ================  ================
clock network          2.81              2.50              3.11              2.78
sequential             3.99              3.93              4.43              4.36
combinational          3.37              3.07              3.69              3.38
standard cells         10.16             9.49              11.23             10.51
target                 9.6                                 10.6
=====================  ================  ================  ================  ================

The clock network's saving is the LVT tree buffers' internal energy and leakage, the
combinational class's the cells moved to a higher threshold, and the sequential class's P-3. The
own report by class at 1.1875 GHz (``make power_report``, every figure within 0.01% of the
sign-off's)::

  clock tree               2.707    25.8%
  register clock pins      2.619    24.9%
  register data            1.666    15.9%
  combinational            3.105    29.5%
  hold buffers             0.013     0.1%
  leakage                  0.399     3.8%
  standard cells          10.509   100.0%

The LVT tree buffers cost hold buffers, which this run did not catch before the layout was kept:
a trial layout with SLVT tree buffers had 171 hold buffers and one with LVT tree buffers 442 (the
skew between neighbouring leaves grew), and the release layout has 362, over the limit of 300
(below).

Synchronizer MTBF
-----------------

``make mtbf`` (``scripts/mtbf.mk``) simulates the kit's scan flop SDFHx1, the synchronizer
wrapper's cell, in ngspice with the kit's BSIM-CMG models at SS (0.63 V, 100 °C) and TT, takes the
resolution time of every synchronizer bit from the routed database at SS at each grade with the
sign-off's SPEF, and writes the tables of the plan (Synchronizer MTBF), against 1e5 years for the
four trackers of one chip (10,000 instruments for 10 years with at most one failure).

The first run, on a layout whose synchronizer flops were RVT as synthesis left them, gave τ of
21.3 to 21.6 ps at SS and an MTBF of 0.90 years at 1.0625 GHz and 7.5e-3 years at 1.1875 GHz for
the chip: every class on ``core_clk`` or a forwarded clock missed. LVT flops resolve with τ of about
12 ps, so the scan swap now makes every synchronizer flop LVT. A third stage was not needed, and
the FIFO depth, the crossing bounds and the latency are unchanged. On the release layout, in the
clean checkout after the sign-off (``make mtbf_plan`` and ``make mtbf``, 4 min 7 s)::

  SS SDFHx1_ASAP7_75t_L data rise: tau 12.06 ps, window 3.67 ps
  SS SDFHx1_ASAP7_75t_L data fall: tau 11.88 ps, window 4.38 ps
  mtbf PASS chip MTBF base 6.6e10 years, fast 1.6e7 years, requirement 1e+05 years

The reset synchronizers set the chip's figure (2.7e11 and 6.4e7 years a tracker) because
``u_reset.u_core_reset_sync`` has only 526 ps at 1.1875 GHz: its second flop is placed by its
fanout, 180 ps of wire and buffering from the first. That class also rests on the assumption that
the reset pins change at most once a microsecond. ``make mtbf_spoiled`` (every resolution time
400 ps shorter) fails: ``mtbf FAIL chip MTBF base 2.6e-4 years, fast 6.2e-8 years``. The fit of the
LVT flop at TT failed once on the sign-off's parasitics, with one point 1.8 ps off at 1e-17 s, so
the fit now starts at 1e-16 s (6cc8538); SS τ moved by under 0.2 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout took 80 min 7 s beside DRC draws and
the MTBF runs on the same machine, and ended with exit 2 because the own check ``worst_paths``
failed on the hold-buffer count (below); the layout from scratch took about 6 minutes of it. (A first
attempt with ``--record --release`` together was refused by the sign-off command, which writes the
record only in a run of its own.)

::

  SIGNOFF PASS pnt_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  mutants      all: 93.3 % (at least 85), 28 of 30 caught (1 proved equivalent, 1 set aside)
                     control: 95 % (at least 70), 19 of 20 caught (1 proved equivalent)
        survivor 7 (all): rtl/pnt_reset.sv:48: u_reset.apb_reset_wait stuck at 0
        survivor 23 (all): rtl/pnt_smoother.sv:109: bit 0 of a constant inverted in 'if (rst) begin'
        survivor 108 (control): rtl/pnt_smoother.sv:164: 'xc_count[k] == '0' stuck at 0
  PASS  coverage     lines 1220 of 1236, branches 494 of 504
  PASS  ir           fast: VDD 0.88 %, VSS 1.03 %; base: VDD 0.79 %, VSS 0.93 %
  figures (pnt_fast): setup_slack_ns 0.016679 hold_slack_ns 0.001841 power_mw 49.717
                      cell_area_um2 7573.6 wire_length_um 283120 synth_cells 41486
  figures (pnt):      setup_slack_ns 0.082954 hold_slack_ns 0.001841 power_mw 44.686

The locked bench misses survivors 7 and 23, which are new in this RTL, and 108 as before. The top-level
bench releases the APB reset first at power-up, so ``apb_reset_wait`` never acts there; the
cordic_start reset value starts a CORDIC pass that nothing takes. Unit benches catch all three:
``make -C tests/unit/reset_order mutant MUTANT=7`` (every power-up leaves reset at the first edge,
352 of 4,096 fail a settings check) and ``make -C tests/unit/smoother mutant MUTANT=23`` (the new
``reset_start`` case, 81 complaints in both simulators), each with a comment-only patch that must
be reported as not caught.

The own checks at both grades, in the same run::

  fast scan_shift PASS 16 chains, 10834 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown; netlist: the same
  fast clock_report PASS SS: core_clk insertion 292.4 ps (limit 350), skew 49.7 ps (limit 80),
       forwarded insertion 106.4 ps on fwd_clk2 (limit 120)
  fast lane_spread PASS SS: 17.3 ps on lane 3 (limit 50); FF: 6.5 ps on lane 2
  fast vt_share PASS 8.3% SLVT (3774 of 45401 instances), limit 25%
  fast worst_paths FAIL func SS setup 16.7 ps, FF hold 1.9 ps; hold buffers: 362 in the final
       layout, limit 300
  fast pin_check PASS 399 pins equal
  fast power_report PASS 10.509 mW in standard cells and 39.208 mW in SRAMs
  base worst_paths FAIL func SS setup 76.7 ps, FF hold 1.9 ps; hold buffers 362, limit 300
  base power_report PASS 9.492 mW in standard cells and 35.194 mW in SRAMs

The power checks ran against release 2.1's limits (11.5 and 10.29 mW); the limits are now the
release 2.2 targets, 10.6 and 9.6 mW, which both figures meet. Of the 362 hold buffers, 298 came
from the clock-tree stage, 1 from routing and 63 from the ECO stage.

The release bars ran in the same checkout after the plain runs, on the same layout::

  SIGNOFF PASS pnt_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (33 min 49 s)
  SIGNOFF PASS pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (29 min 45 s)

``make handoff`` in the same checkout wrote the GDS, netlists, LEF, SPEF, Liberty and SDC of func
at both grades and shift, and every view check passed and failed on its spoiled input, in
10 min 4 s::

  lef_release: PASS build/pnt/handoff/pnt.lef is byte for byte the released abstract (932c7d82...)
  handoff-check: every view check passed, and failed on its spoiled input

Release 2.1 rebuilt from its commit (ab3e0dd, fresh clone, ``make eco_gds``, 9 min 23 s): release
2.0's final DEF ``eb832958...`` and the ECO's final DEF ``f23382a6...``, each byte for byte.

DRC
---

The sign-off's DRC deck runs on 75 of the die's 374 windows of 10 um a draw. The default draw of
the clean-checkout runs and six ``--seed`` draws, made on the working tree's GDS (its DEF equals the
release DEF; the GDS differs only in the date fields of its records), cover 193 windows, 51.6%,
none with a marker (``runs/drc-windows-2.2.txt``, with the map)::

  default draw: 75 windows, 75 not seen before, 0 markers, 75 of 374 covered so far
  --seed 1: 75 windows, 44 not seen before, 0 markers, 119 of 374 covered so far
  --seed 2: 75 windows, 28 not seen before, 0 markers, 147 of 374 covered so far
  --seed 3: 75 windows, 13 not seen before, 0 markers, 160 of 374 covered so far
  --seed 4: 75 windows, 15 not seen before, 0 markers, 175 of 374 covered so far
  --seed 5: 75 windows, 10 not seen before, 0 markers, 185 of 374 covered so far
  --seed 6: 75 windows, 8 not seen before, 0 markers, 193 of 374 covered so far
  drc_windows: 193 of 374 windows (51.6%) checked at least once, need 80%

Two draws ran side by side at a time, 20 to 35 minutes each on three cores beside the sign-off runs.
Draws of an earlier layout in this session (RVT synchronizer flops) were discarded when the layout
changed.

CI
--

CI (``.ci/run`` with an empty HOME on a fresh clone of 3033c79 with the new CI files) passed 9 steps
in 813 s, against 1,331 s in run 18. The steps run side by side: the function checks (6 jobs), the
unit benches (three folders at a time) and the flow to placement start together, and equivalence,
the early checks of both configurations and the floorplan check follow placement. The machine was
loaded by other runs at the time (median load 20.9 on 15 cores).

=============  ==========  ======
step           starts at   time
=============  ==========  ======
grades         0 s         1 s
function       0 s         668 s
design_fast    0 s         15 s
model          0 s         10 s
unit           0 s         685 s
place          0 s         107 s
equiv          107 s       341 s
early          107 s       706 s
check          107 s       2 s
=============  ==========  ======

The longest unit folders were latency (524 s), lanes (373 s), smoother (329 s) and gating (285 s).

Before and after
----------------

Release 2.1 figures are run 18's.

====================================  ==============  ==============  ==============  ==============
figure                                2.1, 1.0625     2.1, 1.1875     2.2, 1.0625     2.2, 1.1875
====================================  ==============  ==============  ==============  ==============
sign-off                              PASS            PASS            PASS            PASS
setup SS / hold FF, func (ps)         +84.4 / +2.0    +27.9 / +2.0    +83.0 / +1.8    +16.7 / +1.8
standard cells / SRAMs at SS (mW)     10.16 / 35.19   11.23 / 39.21   9.49 / 35.19    10.51 / 39.21
clock / sequential / comb. (mW)       2.81/3.99/3.37  3.11/4.43/3.69  2.50/3.93/3.07  2.78/4.36/3.38
static IR drop at SS                  1.12%           1.25%           0.93%           1.03%
SLVT share                            14.9%           14.9%           8.3%            8.3%
cells, synthesis / placed             41,270/44,951   the same        41,486/45,259   the same
cell area (um2) / wire (mm)           7,538 / 290.7   the same        7,574 / 283.1   the same
scan flops                            10,899          10,899          10,834          10,834
hold buffers                          243             243             362             362
core_clk insertion / skew SS (ps)     282.7 / 48.0    282.7 / 48.0    292.4 / 49.7    292.4 / 49.7
forwarded insertion SS (ps)           102.4           102.4           106.4           106.4
lane spread SS / FF (ps)              13.2 / 5.5      13.2 / 5.5      17.3 / 6.5      17.3 / 6.5
synchronizer MTBF, chip (years)       -               -               6.6e10          1.6e7
====================================  ==============  ==============  ==============  ==============

The setup at 1.1875 GHz fell from +27.9 to +16.7 ps because threshold recovery spends slack down
to 10 ps in the flow's timing, so 1,175 setup endpoints now hold less than 10% of the period
(``worst_paths`` at SS, 1.1875 GHz)::

  #   slack  launch   data cells  skew   start
  1    16.7    58.5  673.8    23 -53.9   g_rotator[2].u_rotator.live_... (rotator product)
  2    17.6    85.9  655.4    19 -49.2   u_smoother.u_filter.u_mult...
  3    17.8   130.7  613.6    17 -44.4   u_smoother.u_filter.u_divi...
  4    17.9    82.3  667.8    23 -52.7   g_xcorr[0].u_xcorr.u_store...
  5    18.3    99.6  643.3    17 -48.6   u_smoother.u_filter.u_mult...

  endpoints under 84.2 ps: 480 smoother, 270 correlators, 84 CORDIC, 120 aligner,
                           178 rotators, the rest lanes

The worst path starts at a rotator's gated live pair, which P-3 made the products' operand; its
clock arrives with the operands' (review D-5).

Not run or not met
------------------

- Hold buffers: 362 against 300, so ``worst_paths`` fails at both grades and ``make signoff`` exits 2
  (``tb/pending``, ``hold_buffers``). The cause is the LVT clock-tree buffers (above). One attempt.
- DRC of the whole die: 193 of 374 windows (51.6%) against 80% (``tb/pending``, ``drc_windows``).
- The MTBF rests on the reset pins changing at most once a microsecond, an assumption that the
  interface does not bound.
- CI was timed on 3033c79 with the new CI files (813 s), before the mutant and reset-order bench
  additions of afc5764 and e9f6f6e, which add about a minute to the unit step; the final commit was
  not timed here.
- Registers on free clocks that an enable could stop were not gated (258 banks, 1,318 flops).
- The status snapshot on a change of a lane's busy flag came after the review before layout and
  was not reviewed.
- The power-up order with the APB reset beginning after a power-up core reset has ended (D-1) is
  excluded by the interface and not simulated by a project bench.
- No test patterns were generated for the release 2.2 netlist.
- Kept open in ``doc/design_review.rst``: R-10 (lane limits at the faster grade).
- The model's phase-noise case was not run at both block times (R-11 is closed by reading).
