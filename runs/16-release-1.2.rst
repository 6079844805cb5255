Run 16: release 1.2, the lock-lost ECO
=======================================

Release 1.2 adds ``ERRORS`` and ``IRQ_ENABLE`` bit 20 (lock lost) and a 32-cycle hold-off of the
status snapshot after a core reset, made as an ECO on the release 1.1 database. It was built from
a fresh clone of commit 74b6553 beside the project's lock, with ``build/`` linked to an empty
folder. ``make signoff SIGNOFF_ARGS=--record`` there rebuilt release 1.1 (its final DEF byte for
byte that of run 15), synthesized the patched RTL, ran the ECO stage and signed off the release
1.2 configuration, and recorded its figures, which 5a21658 commits. The clone was then moved
on to 5a21658, where no input of any stage had changed, and the release bars and the
hand-off ran on that same layout.

==================================================== ============ =============================
Step                                                 Time         Result
==================================================== ============ =============================
``make signoff SIGNOFF_ARGS=--record`` (release 1.1  35 min 7 s   SIGNOFF PASS, 29 checks, own
to GDS, the ECO to GDS, the sign-off command, own                 checks pass
checks)
``signoff run signoff/pnt_eco.toml --release``       22 min 35 s  SIGNOFF PASS, 30 checks
``make handoff`` (views of the ECO layout, checks)   3 min 48 s   every view check passed, and
                                                                  failed on its spoiled input;
                                                                  LEF equal to release 1.1's
==================================================== ============ =============================

DRC draws of the same layout ran beside these, so the times are longer than on an idle machine.
The release 1.1 final DEF of this run has the SHA-256 ``120d7ad2...``, that of run 15, and the
ECO's final DEF (``66298cc0...``) equals the one of the working tree on which the DRC draws ran.

Report lines of the plain run::

  PASS  frozen       7 of 7 items passed, 218 s
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed, 682 s
  PASS  bench        20 of 20 items passed
  PASS  gatesim      24 of 24 items passed, 1178 s
  PASS  mutants      2 of 2 items passed, 1266 s
        note: survivor 108 (control): ../../var/cache/pnt-build/pnt_eco/src/rtl/pnt_smoother.sv:164: 'xc_count[k] == '0' stuck at 0, in the logic of u_smoother.skip_measure
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS pnt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  scan_shift PASS 16 chains, 10697 flops, every bit matched
  clock_report PASS SS: core_clk insertion 280.6 ps (limit 350), skew 51.9 ps (limit 80), forwarded
    insertion 102.8 ps on fwd_clk0 (limit 120); FF: core_clk insertion 182.9 ps, skew 32.6 ps,
    forwarded insertion 67.1 ps
  lane_spread PASS SS: 14.8 ps on lane 3 (limit 50); FF: 5.9 ps on lane 3 (limit 50)
  vt_share PASS 9.4% SLVT (4115 of 43799 instances, 513764 physical cells not counted), limit 25%

CI (``.ci/run`` with an empty HOME on a fresh clone of 1011ba0, which fixes the release 1.2 CI step
of 5a21658, whose check list make had split at its commas) passed 8 steps of 8 in 766 s, the
release 1.2 bench on the patched copy among them.

The mutant's path names the patched copy of the RTL under the build folder, since the release 1.2
configuration's design description points there. The release run compared the recorded figures
(``record``, 20 of 20 items passed) and was otherwise the plain run again, with the same checks,
verdicts and figures::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pnt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: img/16-eco.png
   :width: 45%

.. image:: img/16-final.png
   :width: 45%

The ECO view (left) shows the release 1.1 cells in grey, the 60 cells of the change in red and
the 48 spare clusters in green; the ECO stage needed no hold buffer of its own in this run. The
routed view is on the right.

The ECO stage
-------------

``flow/eco_cones.py`` compares the patched RTL's netlist with the netlist written from the release
1.1 layout. A register whose next state differs, or that is new, has its input cone copied from
the new netlist up to nets that the layout already drives with the same function, found by
structure or by the exact truth table over at most 18 inputs. Its log::

  eco_cones: 5 changed endpoints, 10 new, 50 cells to bring in, 99 boundary nets
  eco_cones: changed u_regs.apb_irq (D)
  eco_cones: changed u_regs.apb_prdata[20] (D)
  eco_cones: changed u_regs.u_status.due (D)
  eco_cones: changed u_regs.u_status.loading (D)
  eco_cones: changed u_regs.u_status.snapshot_load (D)
  eco_cones: new u_regs.error_flags[20]
  ...

``flow/eco_change.tcl`` then brings the cells in, sweeps the dead logic, legalizes with every start
cell locked, places the spares, routes the touched nets and repairs on extracted wires::

  spares: 48 clusters, farthest sampled site 19.40 um from a cluster (153038 samples, reach 20.0 um)
  eco_change: 60 cells added (10 registers), 24 removed from replaced cones, 576 spare cells
  eco_change: 0 start cells moved, 3729 start cells gone (removed cones and fillers)
  eco_change: 175 nets to route
  eco_change: 0 router violations left
  eco_change: 0 kinds of miss on the extracted wires
  eco_change: slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
  eco_change: fast setup WNS 189.0 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

The 3,729 start cells gone are the 24 cells of the replaced cones and 3,705 fillers taken out
where new cells and spares went; the gaps were filled again. Every change is listed with its
reason in ``build/pnt_eco/final/eco_changes.txt``. The new registers are scan flops: chain 4 took
``error_flags[20]`` and ``irq_enable[20]``, chain 9 three and chain 11 five of the status
transfer's new registers, each stitched ahead of the register whose clock leaf it shares.

The frozen check
----------------

::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 24 changes
        note: clock_tree: frozen.except allows 154 changes

Ports, pins, pin order and outline are unchanged against the release 1.1 layout. The 24 placement
changes are the removed cone cells; the 154 clock tree changes are the ten new registers and the
144 spare flops, whose clock pins are tied low. The figures: 636 cells added (60 of the change and
576 spare cells), 24 removed, 0 resized, 0 moved, 278 nets routed again.

Releases 1.1 and 1.2
--------------------

=================================== ============== ===================== =====================
Figure                              Limit or aim   Release 1.1 (run 15)  Release 1.2 (run 16)
=================================== ============== ===================== =====================
Setup slack, func, SS               +20 ps         +25.5 ps              +25.3 ps
Hold slack, func, FF                0              +3.6 ps               +3.6 ps
Setup and hold, shift, SS                          +72.0, +15.6 ps       +72.0, +15.6 ps
Setup and hold, shift, FF                          +307.1, +3.6 ps       +307.1, +3.6 ps
Standard-cell power at SS           9.54 mW (2%)   9.355 mW              9.367 mW
  clock network                                    2.689 mW              2.692 mW
  sequential                                       3.632 mW              3.640 mW
  combinational                                    3.034 mW              3.035 mW
Total power at SS                                  44.56 mW              44.57 mW
Hold buffers in the final layout    300            260                   260
Static drop at SS, worst rail       2%             1.19%                 1.19%
core_clk insertion, skew (SS)       350, 80 ps     280.6, 51.8 ps        280.6, 51.9 ps
Forwarded insertion (SS)            120 ps         102.8 ps              102.8 ps
Lane spread, SS and FF              50 ps          14.8, 5.9 ps          14.8, 5.9 ps
SLVT share                          25%            9.5%                  9.4%
Scan flops                                         10,687                10,697
Placed cells                        100,000        43,176                43,788
Cell area                                          7,303 um2             7,385 um2
Wire length, vias                                  282,739 um, 437,620   284,284 um, 440,175
Cycles per block, latency (pins)    512, 288       512, 262              512, 262
Mutants, all and control            85%, 70%       30 of 30, 18 of 20    30 of 30, 19 of 20
Coverage, lines and branches        90%            98.7%, 98.0%          98.7%, 98.0%
=================================== ============== ===================== =====================

The placed cells grew by 612: 60 cells of the change and 576 spare cells, less the 24 removed.
The spare cells account for 76 um2 of the 82 um2 of added cell area. Power is within 0.13% of
release 1.1, and the spares, with their inputs tied, add only leakage.

DRC over the die
----------------

The deck runs on 75 of the die's 374 windows of 10 um in each run. From the first ECO layout that
passed the equivalence and frozen checks on, ``signoff run signoff/pnt_eco.toml --only drc --seed N
-j 3`` ran beside the other runs, two to five at a time, each with its own ``--out``, on the layout
whose final DEF the clean checkout then reproduced byte for byte. Draws on earlier ECO layouts were
dropped and are not counted. Every counted run passed with no marker. ``scripts/drc_windows.py``
counts the distinct windows over the 41 draws and the plain run's default draw::

  build/signoff/pnt_eco: 75 windows, 75 not seen before, 0 markers, 75 of 374 covered so far
  build/signoff/eco-drc-seed1: 75 windows, 46 not seen before, 0 markers, 121 of 374 covered so far
  build/signoff/eco-drc-seed2: 75 windows, 26 not seen before, 0 markers, 147 of 374 covered so far
    ...
  build/signoff/eco-drc-seed403: 75 windows, 1 not seen before, 0 markers, 297 of 374 covered so far
  build/signoff/eco-drc-seed404: 75 windows, 2 not seen before, 0 markers, 299 of 374 covered so far
  drc_windows: 299 of 374 windows (79.9%) checked at least once, need 80%

The script fails below four fifths, so the DRC coverage of release 1.2 is 79.9% (299 of 374
windows, one short of the 300 that make four fifths) against the target of 80%, and the row ``drc_windows:pnt_eco`` in ``tb/pending`` says so.
Each draw took 12 to 17 minutes on three cores here, and the last draws added 1 to
3 windows each: the windows still unchecked lie mostly over the SRAMs, which the draw
seldom picks. Release 1.1 reached 62% with 12 draws and release 1.0 81% with 48. The map has north
at the top, ``#`` for a window checked at least once::

  ########.###.####
  ####.##..##.##.##
  ###.###.####.##.#
  ###.###...#..####
  ####.##...####...
  .###.##...##.###.
  ####.##.#.#######
  ####.###.########
  #################
  #################
  .################
  .################
  #################
  #################
  ########.##.#####
  ####.###.##.##.#.
  #######..###..#..
  #######..########
  ##...###..#######
  ##...##...##.###.
  ####.###.######.#
  #.#.###..####..##

What was not checked
--------------------

- The ECO stage's own choice of changed registers rests on random patterns, exact truth tables
  over small supports and a taint of new registers; the sign-off's equivalence check of the final
  netlist against the patched RTL's netlist (``equiv``) and against the RTL (``rtl``) is what
  shows that the change is complete and nothing else changed.
- ``make power_report`` and ``make hold_trace`` were not run on the ECO layout. The hold buffer
  count (260, the same names as in run 15) is from ``scripts/hold_buffers.tcl``.
- The hold-off of the status snapshot after a core reset came after the review of the change and
  was not reviewed itself; the bench's ``status_after_reset`` part tests it at the pins.
- The spare cells are placed and tied but no fix using them has been tried.
- ``flow/eco_cones.py`` took about nine minutes in this run, most of it in truth tables over the
  layout's netlist; its result equalled that of the working tree.
