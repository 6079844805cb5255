Runs 26 and 27: releases 2.4 and 3.2, the lane start fix with its clock gates
=============================================================================

Release 2.3 (run 24) carried the lane start fix into the release 2.2 layout, but its standard-cell
power missed the release 2.2 targets at both grades (``doc/design_review.rst``, M-6). Releases 2.4
and 3.2 are the same fix with the edge count and the reset sequencers behind clock gates, made as a
functional ECO on the layouts of releases 2.2 (run 26, final DEF ``a92fb2b9...``) and 3.0 (run 27,
final DEF ``5546f282...``), as release 2.3 and 3.1 were. ``make signoff`` rebuilds both start
layouts, synthesizes the patched RTL, runs the ECO stage and signs the ECO layouts off.

.. image:: img/26-eco.png
   :width: 100%

Run 26 over release 2.2: the cells that the ECO adds (red), the nets routed again (blue) and the
spare clusters (green); on the right the west strip, enlarged. Run 27's view is
``img/27-eco.png``, and the routed views are ``img/26-final.png`` and ``img/27-final.png``.

Where the power went
--------------------

Run 24's own power report at 1.1875 GHz put the fix's cost at 0.17 mW against release 2.2, and
its register table gave the banks:

==========================================  ==============================================
registers                                   what they drew at 1.1875 GHz (clock pin, leaf
                                            share and data, four lanes)
==========================================  ==============================================
``u_edge_sync``, ``fwd_edge_last``          46 uW: they change in every cycle for as long as
                                            the forwarded clock runs
``request_low_cycles``, ``request_low_      33 uW: clocked in every cycle, still from the
edges``                                     first time the handshake is in step
the sequencers' ``count``, ``state``,       101 uW: clocked in every cycle, while in IDLE
``timeout`` and ``wr_reset_req``            only the count moves, up to 1024, then holds
==========================================  ==============================================

and the ECO's 495 SLVT cells leaked 35 uW. The sequencers' 64 registers were ungated in release
2.2 too, which met its targets with 61 uW to spare.

The change
----------

RTL (``eco/rtl.patch``):

- ``pnt_rx_lane``: ``u_start_gate`` clocks the edge count's eight registers. Its enable is the
  core reset or ``!request_in_step``. Once the flag is set the count is masked in
  ``wr_reset_ack``, and the flag falls only in a core reset, which opens the gate again. The count
  waits three cycles of the low before counting an edge, so the synchronizer stages hold fresh
  values by then, as after power-up.
- ``pnt_reset_sequencer``: ``u_gate`` clocks all 16 registers, open in every state but IDLE, in
  a core reset and while the lane's reset bit is 1. In IDLE nothing but the count would change,
  and a lane reset clears it before it is read. ``pnt_reset`` passes ``scan_en`` to the gates.

The lane testbench connects ``scan_en`` of ``pnt_reset`` on RTL with the fix, its scan run
expects 72 gates, and it checks that the new gates pass no edge in 100 cycles with every lane
idle (``make -C tests/unit/lanes all RTL_DIR=...``). ``make gates`` holds an edge count's gate and
a sequencer's gate open and a sequencer's gate deaf to ``scan_en``, and each fails the run. CI's
``eco`` step runs the testbench on the patched RTL.

ECO stage (``flow/eco_cones.py``, ``flow/eco_change.tcl``):

=========================================  =================================================  ==========================
what went wrong or cost                    change                                             result
=========================================  =================================================  ==========================
the stage had no notion of a new clock     the cones list the new gate of each new register;  8 gates, 64 registers
gate                                       a register whose clock comes from a new gate is    moved and 32 new ones
                                           rewired to it                                      behind them
a gate clocked from a leaf buffer's input  a BUFx6f after each gate, as the clock tree        the sequencers' clock
drove its 16 registers with a slew of      stage puts after the release's gates, and the      from 358 ps to about
182 ps: 358 ps of clock delay against 270  gate clocked two stages above the leaves           300 ps; setup −80.0 ps →
to 276, and −80 ps of setup on the                                                            +7.0 ps on the stage's
sequencer to aligner paths                                                                    extraction
a leaf buffer left without sinks (the      removed                                            one in run 27
compact layout)
the repair took every filler out and       fillers whose sites the repair leaves free go      changed windows 193 →
placed new ones with another threshold     back as they were                                  115 and 220 → 151
mix
the cones came on SLVT                     after routing each ECO cell goes to LVT where      502 of 502 and 520 of 520
                                           every path through it keeps the setup margin
                                           plus 5 ps and the hold margin
=========================================  =================================================  ==========================

The stage's log on run 26::

  eco_cones: 68 changed endpoints, 52 new, 336 cells to bring in, 215 boundary nets
  eco_change: 562 cells added (44 registers, 8 clock gates), 203 removed from replaced cones
  eco_change: 0 start cells moved, 3230 start cells gone (removed cones and fillers)
  eco_change: 845 nets to route
  eco_change: 0 router violations left
  eco_start: slow setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -18.6 ps, TNS -36.2 ps
  eco_change: 502 of 502 ECO cells from SLVT to LVT
  eco_change: 499851 of 499946 fillers back in their places
  eco_change: 0 router violations left after the repair
  eco_change: slow setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
  eco_change: fast setup WNS 189.2 ps, TNS 0.0 ps, hold WNS 3.0 ps, TNS 0.0 ps

These are the stage's own figures on the flow's extraction with the 1.1875 GHz constraints. The
repair added 30 cells, 26 hold buffers and 4 buffers for setup. Run 27's stage
added 580 cells (44 registers, 8 gates and their buffers) before its repair and removed 186, at +6.5 ps and
+3.1 ps.

Tests on the patched RTL
------------------------

=================================================  ===========================================
run                                                result
=================================================  ===========================================
lanes ``all`` and ``stopped_clock``, seeds 1 to 3  pass at both periods, both simulators
lanes ``gates`` (3 new held gates)                 each fails the run, as it must
``late_clock``, its gap run and 40 random states   pass at both periods (lock 145 cycles after
                                                   the clocks start)
the review's start sweep, 1,024 cases              0 fail (402 fail on ``rtl/``); its bench
                                                   ties the sequencer's new test enable low
locked testbench, in each sign-off run             pass (``bench``, 20 items)
=================================================  ===========================================

The review's bench stays outside the repository, as before.

Sign-off
--------

The three ECO configurations were run one after the other with ``--record``, on the final layouts
of DEF SHA-256 ``a9ece459...`` (run 26) and ``6ebad407...`` (run 27): ``pnt_fast_eco`` on the
working tree at 4adc618, ``pnt_eco`` at f444be2 and ``pnt_compact_eco`` at e95e68e. Before the two
later runs the configurations' first comment lines were changed to name releases 2.4 and 3.2, and
before the last the compact configuration's frozen entry for the removed leaf buffer was added
(both committed in d5863b8); nothing else in them changed. The 1.1875 GHz run of run 26::

  PASS  frozen       6 of 6 items passed, 174 s
        note: clock_tree: frozen.except allows 124 changes
  PASS  slack        36 of 36 items passed, 187 s
  PASS  crossings    10 of 10 items passed, 237 s
  PASS  equiv        6 of 6 items passed, 317 s
  PASS  bench        20 of 20 items passed, 381 s
  PASS  power        8 of 8 items passed, 701 s
  PASS  drc          3 of 3 items passed, 1240 s
  PASS  gatesim      24 of 24 items passed, 1286 s
  PASS  mutants      2 of 2 items passed, 1380 s
  PASS  rtl          7 of 7 items passed, 1514 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS pnt_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pnt_eco.toml`` gave SIGNOFF PASS with 29 checks (setup +58.6 ps, hold +1.5 ps), and
``signoff/pnt_compact_eco.toml`` SIGNOFF PASS with 29 checks (setup +13.8 ps, hold +0.3 ps). A
first run of ``pnt_compact_eco`` failed on ``frozen`` alone, for the leaf buffer that the ECO
removes (``clkbuf_leaf_24_clock_branch_centre_out``); the configuration now allows it, and the
run above is the second. The frozen clock tree allows the new gates, their buffers and the sequencers'
registers. The goals: cells added 592 of at most 600, removed 203 of 250, moved 0, nets routed
again 1,174 of 1,300 (run 27: 594, 186, 0 and 1,220).

Two earlier runs on run 26's layout were not kept: ``--only frozen``, which failed on the clock
tree (80 changes) before the configuration named the gates, their buffers and the sequencers'
registers, and a whole run of ``pnt_fast_eco`` without ``--record`` (SIGNOFF PASS, 30 checks) on a
patch that gave ``pnt_reset``'s ``scan_en`` a default of 0. The lane testbench showed that default
to hide a missing connection, so the patch now has none; the netlist and the layout came out the
same byte for byte.

The release bars
~~~~~~~~~~~~~~~~

On 2026-12-25 both ECO layouts were rebuilt in an empty build folder (``make eco_gds`` for each
product), with the same final DEF (``a9ece459...`` and ``6ebad407...``), and ``--release`` was run
on the three configurations one after the other, at ``-j 8``, in the working tree at 4cab3db,
where only documents and ``runs/signoff.csv`` (the figures recorded above, committed with this
record) differed. Each gave SIGNOFF PASS with 30 checks, its setup, hold and power figures those
recorded; the last lines of ``pnt_fast_eco``::

  PASS  mutants      2 of 2 items passed, 1364 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pnt_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``SIGNOFF PASS pnt_eco: 30 passed`` and ``SIGNOFF PASS pnt_compact_eco: 30 passed``, with
``lock`` (2 items), ``goals`` (9) and ``record`` (18) passed in each.

``make signoff-own-release`` and ``make signoff-own-release PRODUCT=pnt_compact`` then ran again on
the rebuilt layouts with the ``--release`` runs' folders, side by side, and every own check passed
with the figures of the next section, to the last digit given there.

Own checks
----------

``make signoff-own-release`` on run 26, at both grades::

  fast scan_shift PASS 16 chains, 10878 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; ...
  fast clock_report PASS SS: core_clk insertion 303.6 ps (limit 350), skew 59.9 ps (limit 80),
    forwarded insertion 107.1 ps on fwd_clk2 (limit 120); FF: 191.4 ps, 35.9 ps, 66.9 ps
  fast lane_spread PASS SS: 17.6 ps on lane 3 (limit 50); FF: 6.5 ps on lane 3 (limit 50)
  fast vt_share PASS 8.8% SLVT (3982 of 45502 instances), limit 25%
  fast worst_paths PASS func SS setup 12.8 ps, func FF hold 1.5 ps; hold buffers added by the clock
    stage 70, by the ECO stage 12, by the functional ECO 26, 110 in the final layout (limit 300)
  fast pin_check PASS 399 pins equal
  fast power_report PASS 10.505 mW in standard cells (limit 10.6 mW) and 39.208 mW in SRAMs
  base clock_report, lane_spread, worst_paths PASS (func SS setup 58.0 ps)
  base power_report PASS 9.491 mW in standard cells (limit 9.6 mW) and 35.194 mW in SRAMs

The latest core_clk flop is now a sequencer's (``u_reset.g_lane[3].u_sequencer.timeout``, 303.6
ps): a gate and its buffer take about 30 ps more than the two buffer stages they stand in for, so
the skew grew from 49.5 to 59.9 ps.

Standard-cell power at SS at 1.1875 GHz by class (``make power_report``):

=====================  ========  ========  ========
class (mW)             run 20    run 24    run 26
=====================  ========  ========  ========
clock tree             2.709     2.739     2.712
register clock pins    2.619     2.668     2.561
register data          1.680     1.715     1.689
combinational          3.119     3.138     3.123
hold buffers           0.003     0.003     0.004
leakage                0.409     0.444     0.416
standard cells         10.539    10.708    10.505
=====================  ========  ========  ========

By unit, the reset unit fell from 0.091 to 0.019 mW, the lanes from 1.609 to 1.550 mW and the ECO
cells from 0.053 to 0.011 mW. At 1.0625 GHz the standard cells take 9.491 mW against run 24's
9.675 and run 20's 9.520.

Run 27, the derivative
----------------------

``make signoff-own-release PRODUCT=pnt_compact`` on run 27::

  base scan_shift PASS 16 chains, 10878 flops, every bit matched
  base xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; ...
  base clock_report PASS SS: core_clk insertion 322.3 ps (limit 350), skew 76.9 ps (limit 80),
    forwarded insertion 106.9 ps on fwd_clk3 (limit 120); FF: 197.5 ps, 43.5 ps, 67.5 ps
  base lane_spread PASS SS: 19.1 ps on lane 3 (limit 50); FF: 7.7 ps on lane 3 (limit 50)
  base vt_share PASS 6.3% SLVT (2764 of 44194 instances), limit 25%
  base worst_paths PASS func SS setup 13.0 ps, func FF hold 0.2 ps; hold buffers added by the clock
    stage 137, by the ECO stage 63, by the functional ECO 8, 210 in the final layout (limit 300)
  base pin_check PASS 399 pins equal; order: 399 pins of floorplan/pins_release.txt on the same edges
  base power_report PASS 9.381 mW in standard cells (limit 9.6 mW) and 35.202 mW in SRAMs

In the derivative the gated sequencer registers stay inside the skew: the latest core_clk flop is a
correlator's, as in run 25. Standard cells by class at 1.0625 GHz, run 25 against run 27: clock
tree 2.516 and 2.493, register clock pins 2.388 and 2.293, register data 1.541 and 1.519,
combinational 2.739 and 2.727, leakage 0.367 and 0.339, in all 9.561 and 9.381 mW.

Synchronizer MTBF
-----------------

``make mtbf`` on each ECO layout (``RELEASE_CONFIG=_eco``, ``MTBF_DB`` the ECO's final database,
``MTBF_DIR`` a folder of its own, and for run 26 ``MTBF_PLAN_pnt=`` so that the plan's tables stay
those of release 2.2) characterised the synchronizer flops again with the sign-off SPEF of the
closing grade. It finds 68 bits in 33 synchronizers, the 64 of release 2.2 and each lane's new
``u_edge_sync``, whose class takes one change per forwarded cycle, though its gate stops it once
the handshake is in step. Run 26::

  Class                                    Bits  Data (MHz)  t_r 1.0625 (ps)  t_r 1.1875 (ps)  MTBF 1.0625 (years)  MTBF 1.1875 (years)
  Forwarded-edge toggles (lane start fix)  4     1187.5      804              705              2.8e14               6.0e10
  Reset pins                               3     1.0         632              533              4.6e11               1.1e8
  One tracker                              68                                                  4.6e11               1.1e8
  Chip, 4 trackers                         272                                                 1.2e11               2.8e7
  mtbf PASS chip MTBF base 1.2e11 years, fast 2.8e7 years, requirement 1e+05 years

Run 27, at 1.0625 GHz alone::

  Forwarded-edge toggles (lane start fix)  4     1062.5      779              6.4e13
  One tracker                              68                                 1.1e13
  Chip, 4 trackers                         272                                2.8e12
  mtbf PASS chip MTBF base 2.8e12 years, requirement 1e+05 years

The weakest synchronizer stays the core reset pin's on the released layout, as in run 20 (1.1e11
and 2.8e7 years there). The tables are in ``build/pnt_eco/mtbf/table.rst`` and
``build/pnt_compact_eco/mtbf/table.rst`` and are not committed.

Before and after
----------------

==================================== ============ ============ ============ ============ ============ ============
figure                               run 24,      run 26,      run 24,      run 26,      run 25       run 27
                                     1.0625 GHz   1.0625 GHz   1.1875 GHz   1.1875 GHz
==================================== ============ ============ ============ ============ ============ ============
setup at SS / hold at FF, func (ps)  +60.6 / 2.0  +58.6 / 1.5  +12.4 / 2.0  +12.9 / 1.5  +17.6 / 0.4  +13.8 / 0.3
core_clk insertion / skew, SS (ps)   293.4 / 49.5 303.6 / 59.9 the same     the same     322.3 / 76.9 322.3 / 76.9
lane spread, SS / FF (ps)            17.6 / 6.5   17.6 / 6.5   the same     the same     21.2 / 8.6   19.1 / 7.7
standard cells at SS (mW)            9.675        9.491        10.708       10.505       9.561        9.381
static drop at SS                    0.93%        0.93%        1.03%        1.03%        0.91%        0.91%
SLVT share                           9.8%         8.8%         the same     the same     7.4%         6.3%
hold buffers                         87           110          the same     the same     204          210
ECO cells added / removed            542 / 192    592 / 203    the same     the same     544 / 183    594 / 186
nets routed again                    1,058        1,174        the same     the same     1,062        1,220
changed DRC windows                  193 of 374   115 of 374   the same     the same     220 of 320   151 of 320
placed cells                         45,452       45,491       the same     the same     44,136       44,183
wire (mm)                            295.2        294.8        the same     the same     317.0        318.0
==================================== ============ ============ ============ ============ ============ ============

The static drop at SS of run 26 is 1.03% on VSS at 1.1875 GHz and 0.93% at 1.0625 GHz, and of run
27 0.91%, the sign-off's figures.

Hand-off
--------

``make eco_handoff`` and ``make eco_handoff PRODUCT=pnt_compact`` wrote the views of the ECO
layouts, with the latency report of the workload run on the patched RTL. Every view check passed
and failed on its spoiled input, and again on 2026-12-25 on the rebuilt layouts. The LEF abstracts
are byte for byte those recorded for releases 2.2 and 3.0::

  lef_release: PASS build/pnt_eco/handoff/pnt.lef is byte for byte the released abstract (932c7d82...)
  lef_compact: PASS build/pnt_compact_eco/handoff/pnt.lef is byte for byte the abstract recorded in
    floorplan/lef_compact.sha256 (026460bf...)

DRC
---

``make drc-windows DRC_ECO=yes`` (two draws side by side on 3 threads each) and ``make
drc-windows DRC_ECO=yes PRODUCT=pnt_compact`` (three side by side) drew the committed seed lists on
the final GDS of runs 26 and 27, which the ECO stage had streamed again from the same DEF in an
empty build folder on 2026-12-25. No draw gave a marker::

  drc_windows: 216 of 374 windows (57.8%) drawn on this GDS, 103 of the 115 changed windows
  drc_windows: 101 windows credited from the draws in runs/drc-windows-2.2-run20.txt, not drawn
    here and unchanged within window and halo
  drc_windows: 317 of 374 windows (84.8%) checked at least once, need 80%

  drc_windows: 226 of 320 windows (70.6%) drawn on this GDS, 124 of the 151 changed windows
  drc_windows: 32 windows credited from the draws in runs/drc-windows-3.0-run23.txt, not drawn
    here and unchanged within window and halo
  drc_windows: 258 of 320 windows (80.6%) checked at least once, need 80%

The maps are ``runs/drc-windows-2.4-eco.txt`` and ``runs/drc-windows-3.2-eco.txt``. Left
unchecked: on run 26, 12 changed windows that no draw picked and 45 unchanged windows that no draw
of either layout picked; on run 27, 27 and 35. The fillers put back after the repair cut the changed
windows from 193 to 115 (run 26) and from 220 to 151 (run 27) against runs 24 and 25, so fewer
draws were needed. A draw took 13 to 20 minutes on 3 threads, with five side by side.

CI
--

``.ci/run`` on a fresh clone of 998ca95, with an empty HOME and nothing else running, passed its
13 steps in 430 s, the ``eco`` step (the patched RTL's lane testbench, and ``late_clock`` failing
on ``rtl/`` as it must) in 340 s of them::

  ci: passed: eco in 340 s
  ci: passed: early in 375 s
  ci: passed: early_compact in 391 s
  ci: exit 0 after 430 s
  13 passed, 0 failed

Not run
-------

- ``make hold_trace`` on the ECO layouts, and the own checks' self-test on them; the hold buffers
  are counted by ``worst_paths``, not traced.
- Test patterns for the release 2.4 and 3.2 netlists.
