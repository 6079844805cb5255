Runs 24 and 25: releases 2.3 and 3.1, the lane start fix
=========================================================

A lane whose forwarded clock starts after power-up could come up with its FIFO pointers out of
step. Releases 2.3 and 3.1 carry the fix into the layouts of releases 2.2 and 3.0 as a functional
ECO: run 24 on the released product's layout (final DEF ``a92fb2b9...``), signed off at
1.1875 GHz and 1.0625 GHz, and run 25 on the compact derivative's (final DEF ``5546f282...``),
signed off at 1.0625 GHz. ``make signoff`` rebuilds both start layouts byte for byte, synthesizes
the patched RTL, runs the ECO stage and signs the ECO layouts off.

.. image:: img/24-eco.png
   :width: 100%

Run 24 over release 2.2: the cells that the ECO adds (red), the nets routed again (blue) and the
spare clusters (green); on the right the west strip, enlarged. Run 25's view is
``img/25-eco.png``, and the routed views are ``img/24-final.png`` and ``img/25-final.png``.

The fault
---------

``pnt_reset_sequencer`` left RESET on the level of ``wr_reset_ack``, which came from the last stage
of the write side's reset synchronizer, a flop on ``fwd_clk`` without a reset. While the clock was
idle that flop, the write pointer and the other registers of the write side kept their power-up
values. With the flop at 1 and the write pointer at Gray 00110, the sequencer took the 1 for an
acknowledge two cycles after the core reset, cleared the read pointer in CLEAR, and in RELEASE the
flush walked it up to the stale write pointer, until the wait timed out. The first edge of the
clock then reset the write side to 0, the acknowledge fell, and after SETTLE the lane left flush
with its read pointer ahead of its write pointer, offering words that were never written. The
RTL simulation could not show it: Verilator starts every flop at 0, and in four-state simulation
an unknown acknowledge keeps the sequencer in RESET.

The lane unit testbench's new run ``late_clock`` forces that start state and starts the clocks
1300 cycles after the core reset. On ``rtl/`` (releases 2.2 and 3.0) it fails in both simulators
at both periods, at the first read of lane 0, and 34 of 40 random power-up states fail
(``make late_clock_unfixed``).

The fix, in three steps
-----------------------

The first patch took the acknowledge from a new register, ``write_reset_done``, that rises in the
edge that resets the write side, and added a state ARM ahead of RESET that lets the write side go
until the acknowledge reads 0, so that only a rise after a low counts. It passed ``late_clock``,
and its layouts passed a partial sign-off (crossings, frozen, equivalence, RTL) and the full
sign-off at 1.1875 GHz but for a goal on cells added.

A review of that patch (``doc/design_review.rst``, M-1 to M-5) then showed that the two stages of
the reset synchronizer keep stale values too, and that a core reset can leave levels of an
interrupted sequence on their way. A clock that gives two edges and pauses, or a short core reset
with a slow clock, still let the lane leave flush with its pointers apart: 87 of the review's
1,024 start cases and 108 of 1,345 short-reset cases failed, and ``late_clock`` with lane 0's clock
pausing 8 cycles after two edges failed with "lane 0 offered bin 0 of block 0, which it never
wrote".

The second patch held every low of the request as a high acknowledge until the lane had seen five
forwarded edges (a toggle on ``fwd_clk``, synchronized) from the fourth cycle of the low on. It
closed every case, but a lane was then idle 37 cycles after a core reset, and the locked
testbench's ``lock_lost`` failed at 1.1875 GHz in that layout's sign-off ("STATUS reads 000001f0,
expected only lane 0 busy"): the status snapshots resume 32 cycles after a core reset, and the
first one must show only the lane without a clock busy.

The release's patch waits only in the first low of the request after a core reset. A flag that
the core reset clears is set once such a low has seen four edges, and from then on the request
changes only after the acknowledge has followed it, so every level answers the request before it.
ARM also waits for the registered request to be low, which is still 1 in its first cycle after a
core reset. A lane with a running clock is idle 31 cycles after a core reset, against 15 in release
2.2. On the patched copy:

=================================================  ===========================================
run                                                result
=================================================  ===========================================
``late_clock``, both simulators, both periods      pass, lock 145 cycles after the clocks start
``late_clock`` with the 8-cycle pause              pass at both periods (failed on the first patch)
40 random power-up states, both periods            40 of 40 pass (34 of 40 fail on ``rtl/``)
review's start sweep, 1,024 cases                  0 fail (87 on the first patch)
review's short core reset sweep, 600 cases         0 fail
lane unit bench ``all``, ``stopped_clock``         pass, seeds 1 to 3, both periods
locked testbench ``lock_lost``, ``core_reset``     pass at both periods (Verilator)
=================================================  ===========================================

The review's benches are its own and stay outside the repository. The short core reset with an
off-nominal forwarded clock therefore has no run in the project's testbenches.

The ECO stage
-------------

Release 2.1's metal-only stage could not take this change: the fix needs registers on each
forwarded clock and re-derives the four sequencers' next-state logic, some 330 gates, far more
than the spare clusters near the reset unit hold. The cell-adding stage of release 1.2
(``flow/eco_cones.py`` and ``flow/eco_change.tcl``) was brought back and mended on the way:

=========================================  =================================================  ==========================
what went wrong                            mend                                               result
=========================================  =================================================  ==========================
the layout's spare flops counted as        ``eco_cones.py`` leaves spare cells out            cones found
registers that the change removes
a changed register's name differs in its   the start layout's instance keeps its name         stage runs
reset suffix (``$_SDFFE_PP0P_``)
new cells at the mean of all cells on      a new cell goes between the drivers of its inputs  setup −190 ps → −63 ps
their nets, 50 um away along the reset     and the loads of its outputs
net
new loads on start nets of closed paths    the cones on the fastest threshold, and the new    −63 ps → +9.9 ps
(flush to the aligner lost 78 ps)          loads of each start net on a buffer of their own
the repair of routed timing resized one    left as it is; its hook for the ECO
cell and undid its round                   (``tools/eco_hooks.tcl``) weighs area lightly
the derivative's cones took over ten       truth tables built by doubling, shared within a    16 s
minutes                                    support
random patterns missed the timeout of      a small cone whose leaves differ counts as         equiv and rtl pass
the new state in three lanes (the rtl      changed
check failed on ``timeout``)
new registers of a new synchronizer had    the nearest enclosing module's registers           stage runs
no bank in the layout
=========================================  =================================================  ==========================

The stage's log on the release's patch::

  eco_cones: 65 changed endpoints, 44 new, 332 cells to bring in, 208 boundary nets
  eco_change: 539 cells added (44 registers), 194 removed from replaced cones
  eco_change: 0 start cells moved, 3013 start cells gone (removed cones and fillers)
  eco_change: 836 nets to route
  eco_change: 0 router violations left
  eco_change: 0 router violations left after the repair
  eco_change: slow setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps
  eco_change: fast setup WNS 189.2 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps

These are the stage's own figures on the flow's extraction with the 1.1875 GHz constraints. The
setup figures in the table above are those of the layouts on which each mend was made, the first
ones on the first patch. Of the
495 cells added besides the registers, 163 are the buffers that carry new loads off start nets.
The 44 registers are scan flops, 11 a lane: ``write_reset_done`` and ``fwd_edge_toggle`` on the
lane's forwarded clock, stitched into its chain, and the toggle's synchronizer (LVT, like every
synchronizer flop), its last value, the low counters and the flag on ``core_clk``. Chains 0 to 3
now hold 588 flops, and the design 10,878. The derivative's stage (run 25) added 542 cells, 44 of
them registers, removed 186 and routed 852 nets, at +10.7 ps and +3.2 ps; its cones take the
derivative's own netlist, and one unrelated endpoint (``u_cordic.z[0]``) counted as changed
because its leaves differ between the two syntheses, so its cone was copied too.

Sign-off
--------

The three ECO configurations were run one after the other on the working tree, with ``--record``,
on the final layouts of DEF SHA-256 ``07a6bceb...`` (run 24) and ``66fcfcd5...`` (run 25). The
1.1875 GHz run of run 24::

  PASS  frozen       6 of 6 items passed, 178 s
        note: clock_tree: frozen.except allows 44 changes
  PASS  slack        36 of 36 items passed, 219 s
  PASS  bench        20 of 20 items passed, 259 s
  PASS  crossings    10 of 10 items passed, 273 s
  PASS  equiv        6 of 6 items passed, 738 s
  PASS  rtl          7 of 7 items passed, 1053 s
  PASS  drc          3 of 3 items passed, 1336 s
  PASS  gatesim      24 of 24 items passed, 1477 s
  PASS  mutants      2 of 2 items passed, 1494 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS pnt_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pnt_eco.toml`` (1.0625 GHz) gave SIGNOFF PASS with 29 checks, and
``signoff/pnt_compact_eco.toml`` SIGNOFF PASS with 29 checks, setup +17.6 ps and hold +0.4 ps. The mutants' survivors are those of release 2.2
(``apb_reset_wait`` stuck at 0, the smoother's CORDIC start reset value, and control mutant 108).

Three earlier sign-off runs of these configurations failed and were not kept: the goal on cells
added (357 against a first bound of 300, on the first patch, whose run passed otherwise), the
locked testbench's ``lock_lost`` (the second patch, above), and ``equiv``, ``rtl`` and ``gatesim``
on the release's patch before the ECO stage kept the full adder (the ECO stage, above).

Own checks
----------

``make signoff-own-release`` on run 24, at both grades::

  fast scan_shift PASS 16 chains, 10878 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; netlist: ...
  fast clock_report PASS SS: core_clk insertion 293.4 ps (limit 350), skew 49.5 ps (limit 80),
    forwarded insertion 107.1 ps on fwd_clk2 (limit 120); FF: 186.3 ps, 30.6 ps, 66.9 ps
  fast lane_spread PASS SS: 17.6 ps on lane 3 (limit 50); FF: 6.5 ps on lane 3 (limit 50)
  fast vt_share PASS 9.8% SLVT (4473 of 45463 instances), limit 25%
  fast worst_paths PASS func SS setup 12.4 ps, func FF hold 1.9 ps; hold buffers added by the clock
    stage 70, by the ECO stage 12, by the functional ECO 3, 87 in the final layout (limit 300)
  fast pin_check PASS 399 pins equal
  fast power_report FAIL standard cells 10.708 mW over the limit of 10.6 mW (exit 2)
  base clock_report, lane_spread, worst_paths PASS (func SS setup 60.0 ps)
  base power_report FAIL standard cells 9.675 mW over the limit of 9.6 mW (exit 2)

Standard-cell power at SS at 1.1875 GHz by class (``make power_report``), release 2.2 (run 20)
against run 24:

=====================  ========  ========
class (mW)             run 20    run 24
=====================  ========  ========
clock tree             2.709     2.739
register clock pins    2.619     2.668
register data          1.680     1.715
combinational          3.119     3.138
hold buffers           0.003     0.003
leakage                0.409     0.444
standard cells         10.539    10.708
=====================  ========  ========

At 1.0625 GHz the standard cells take 9.675 mW against run 20's 9.520.

The 44 registers add to the register classes and to the clock tree's leaf loads, and the ECO's
495 cells, most of them SLVT, add 35 uW of leakage. The ECO cells' own share is 53 uW at
1.1875 GHz. The power targets of release 2.2 are therefore missed by 0.108 and 0.075 mW, and
stay open.

Run 25, the derivative
----------------------

``make signoff-own-release PRODUCT=pnt_compact`` on run 25::

  base scan_shift PASS 16 chains, 10878 flops, every bit matched
  base xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; netlist: ...
  base clock_report PASS SS: core_clk insertion 322.3 ps (limit 350), skew 76.9 ps (limit 80),
    forwarded insertion 107.4 ps on fwd_clk3 (limit 120); FF: 197.5 ps, 43.5 ps, 67.5 ps
  base lane_spread PASS SS: 21.2 ps on lane 3 (limit 50); FF: 8.6 ps on lane 3 (limit 50)
  base vt_share PASS 7.4% SLVT (3258 of 44147 instances), limit 25%
  base worst_paths PASS func SS setup 16.9 ps, func FF hold 0.4 ps; hold buffers added by the clock
    stage 137, by the ECO stage 63, by the functional ECO 2, 204 in the final layout (limit 300)
  base pin_check PASS 399 pins equal; order: 399 pins of floorplan/pins_release.txt on the same edges
  base power_report PASS 9.561 mW in standard cells (limit 9.6 mW) and 35.202 mW in SRAMs

Before and after
----------------

==================================== ============ ============ ============ ============ ============ ============
figure                               run 20,      run 24,      run 20,      run 24,      run 23       run 25
                                     1.0625 GHz   1.0625 GHz   1.1875 GHz   1.1875 GHz
==================================== ============ ============ ============ ============ ============ ============
setup at SS / hold at FF, func (ps)  +58.5 / 1.8  +60.6 / 2.0  +16.9 / 1.8  +12.4 / 2.0  +18.2 / 0.9  +17.6 / 0.4
core_clk insertion / skew, SS (ps)   293.5 / 49.5 293.4 / 49.5 the same     the same     321.8 / 76.8 322.3 / 76.9
lane spread, SS / FF (ps)            17.6 / 6.5   17.6 / 6.5   the same     the same     17.8 / 7.0   21.2 / 8.6
standard cells at SS (mW)            9.520        9.675        10.539       10.708       9.40         9.561
static drop at SS                    0.93%        0.93%        1.03%        1.03%        0.91%        0.91%
SLVT share                           8.8%         9.8%         the same     the same     6.3%         7.4%
hold buffers                         84           87           the same     the same     202          204
scan flops                           10,834       10,878       the same     the same     10,834       10,878
placed cells                         45,102       45,452       the same     the same     43,775       44,136
wire (mm)                            290.2        295.2        the same     the same     313.5        317.0
design area (um²)                    19,195       19,235       the same     the same     19,038       19,079
==================================== ============ ============ ============ ============ ============ ============

Hand-off
--------

``make eco_handoff`` and ``make eco_handoff PRODUCT=pnt_compact`` wrote the views of the ECO
layouts (``build/pnt_eco/handoff``, ``build/pnt_compact_eco/handoff``), with the latency report of
the workload run on the patched RTL. Every view check passed and failed on its spoiled input. The
LEF abstracts are byte for byte those recorded for releases 2.2 and 3.0::

  lef_release: PASS build/pnt_eco/handoff/pnt.lef is byte for byte the released abstract (932c7d82...)
  lef_compact: PASS build/pnt_compact_eco/handoff/pnt.lef is byte for byte the abstract recorded in
    floorplan/lef_compact.sha256 (026460bf...)

DRC
---

The ECO changed the layout within 193 of the released die's 374 windows and 220 of the derivative's
320: ``scripts/gds_changed_windows.py`` takes a flattened XOR of the start and the ECO GDS layer by
layer and maps every difference onto the 10 um windows grown by the deck's halo of 0.6 um. A
window file of a draw holds the wires and cells that reach into the window and its halo, whole,
and the script also counts a window as changed where such a wire or cell changed beyond the halo.
A window that the ECO left unchanged therefore gives the deck the geometry that the start layout's
draw checked, and that draw's clean result is credited to it. The start GDS streamed again here differs
from the one of the committed draws only in the time in its headers.

Seeds were screened on the ECO GDS for the changed windows they pick and drawn with the ECO
configurations (``make drc-windows DRC_ECO=yes``), every draw with 0 markers::

  release 2.3: 202 of 374 windows (54.0%) drawn on this GDS, 163 of the 193 changed windows
  release 2.3: 101 windows credited from the draws in runs/drc-windows-2.2-run20.txt
  release 2.3: 303 of 374 windows (81.0%) checked at least once, need 80%
  release 3.1: 231 of 320 windows (72.2%) drawn on this GDS, 189 of the 220 changed windows
  release 3.1: 25 windows credited from the draws in runs/drc-windows-3.0-run23.txt
  release 3.1: 256 of 320 windows (80.0%) checked at least once, need 80%

Seven draws of run 24 and 13 of run 25 took 11 to 16 minutes each on two or three cores, beside
the sign-offs. Each also reports 56,000 to 70,000 markers in 14 stock rules that the sign-off does
not judge. No screened seed picks 8 of run 24's changed windows and 17 of run 25's, mostly over the
SRAMs. The maps are ``runs/drc-windows-2.3-eco.txt`` and ``runs/drc-windows-3.1-eco.txt``, and the
seed lists ``signoff/drc_seeds_pnt_eco.txt`` and ``signoff/drc_seeds_pnt_compact_eco.txt``.

CI
--

``.ci/run`` on a fresh clone of 6fdb961 with an empty HOME passed its 13 steps in 588 s, the new
``eco`` step among them (268 s: the patches applied to a copy, ``late_clock`` on the patched RTL
and ``late_clock_unfixed`` on ``rtl/``). The commits after 6fdb961 change documents and run
records only.

Not run, open and weak
----------------------

- ``--release`` was not run on any of the three ECO configurations, and the sign-off runs were made
  on the working tree, not on a clean checkout.
- Standard-cell power of release 2.3 is over the release 2.2 targets at both grades (above, and
  ``tb/pending``). Release 3.1 is within its 9.6 mW.
- ``make mtbf`` was not run on the ECO layouts. The new synchronizer (the forwarded-edge toggle
  into ``core_clk``) has LVT flops like the others, and its class is in ``scripts/mtbf/table.py``,
  but its figure is not computed. Its data changes once a cycle, the most of any class.
- ``make hold_trace`` was not run: the hold buffers are counted per stage (87 and 204) but not
  traced.
- The own checks' spoiled-input self-test (``make checks-selftest``) was not run on the ECO
  layouts.
- The short core reset with an off-nominal forwarded clock (M-2) and the 1,024 start cases rest on
  the review's own benches, which the project does not keep.
- The derivative's core_clk skew is 76.9 ps against 80 and its hold slack at FF 0.4 ps.
- The ECO stage places every filler again after its legalization, with another mix of
  thresholds (30,291 LVT fillers become 21,836 on run 24), so 84 of the released die's changed
  windows and 86 of the derivative's differ only in the threshold implant layers. Keeping the
  start layout's fillers outside the freed sites would leave 109 and 134 changed windows.
- No test patterns were generated.
