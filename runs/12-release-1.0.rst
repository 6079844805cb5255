Run 12: release 1.0
===================

Release 1.0 is commit be134ee (tag ``v1.0``). It was built from a fresh clone of that commit
beside the project's lock, with ``build/`` linked to an empty folder, in four steps. Every step
passed.

==================================================== ============ =============================
Step                                                 Time         Result
==================================================== ============ =============================
``make gds`` (synthesis to GDS)                      2 min 42 s   0 router violations
``make signoff`` (the sign-off command, own checks)  21 min 40 s  SIGNOFF PASS, 29 checks
``signoff run signoff/pnt.toml --release``           19 min 49 s  SIGNOFF PASS, 29 checks
``make handoff`` (views and view checks)             3 min 16 s   every view check passed
``make worst_paths``                                 12 s         PASS
==================================================== ============ =============================

The layout is the one of run 11. The final DEF of this run is byte for byte the DEF that
``make gds`` wrote from commit 7faeec7 before the runs below, since no input of the layout
stages changed between the two commits, and every sign-off figure below equals run 11's. Two
streams of DRC runs with other window draws (four threads each) ran beside every step, so the
times are longer than on an idle machine.

.. image:: img/12-final.png
   :width: 45%

The routed view. The placement view is ``img/12-placement.png``, which the README shows.

Report lines
------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 206 s
  PASS  gatesim      22 of 22 items passed, 986 s
  PASS  ir           2 of 2 items passed, 1181 s
  PASS  drc          3 of 3 items passed, 1209 s
  PASS  mutants      2 of 2 items passed, 1282 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  scan_shift PASS 16 chains, 10684 flops, every bit matched
  xcheck PASS rtl: 3714 samples after reset, no control output unknown, 4 APB transfers; netlist: ...
  clock_report PASS SS: core_clk insertion 265.6 ps (limit 350), skew 33.9 ps (limit 80), forwarded
    insertion 82.8 ps on fwd_clk1 (limit 120); FF: core_clk insertion 176.9 ps, skew 21.9 ps
  lane_spread PASS SS: 20.6 ps on lane 3 (limit 50); FF: 10.1 ps on lane 3 (limit 50)
  vt_share PASS 8.5% SLVT (4453 of 52554 instances, 526035 physical cells not counted), limit 25%

The goals of the new outline were judged: ``die_area_um2`` 37,896 (at most 37,900) and
``die_aspect`` 1.2998 (1.29 to 1.31).

The release bars added nothing to the plain run on this design. The two reports have the same 34
checks with the same items, verdicts and notes, and every figure is equal but the bench's
simulation time. The configuration lists no pending item, no extra bench and no fault, which are
what a release judges differently.

Figures
-------

=================================== ============== ===================== =====================
Figure                              Limit          Run 11 (README then)  Run 12
=================================== ============== ===================== =====================
Setup slack, func, SS               0              +31.1 ps              +31.1 ps
Hold slack, func, FF                0              +13.4 ps              +13.4 ps
Setup and hold, shift, SS                          not recorded          +64.1, +32.0 ps
Setup and hold, shift, FF                          not recorded          +308.0, +13.4 ps
Static drop at SS, VDD and VSS      2%             1.29%, 1.33%          1.29%, 1.33%
core_clk insertion, skew (SS)       350, 80 ps     265.6, 33.9 ps        265.6, 33.9 ps
Forwarded insertion (SS)            120 ps         82.8 ps               82.8 ps
Lane spread, SS and FF              50 ps          20.6, 10.1 ps         20.6, 10.1 ps
SLVT share                          25%            8.5%                  8.5%
Placed cells                        100,000        52,543                52,543
Die area, aspect                    37,900 um2,    37,896 um2            37,896 um2, 1.2998
                                    1.29 to 1.31
Cycles per block                    512            512                   512
Latency from the lane pins          288            262                   262
Latency from the FIFO read side     288            not measured          256, every band and
                                                                         block
Coverage, lines and branches        90%, 90%       98.7%, 98.1%          98.7%, 98.1%
Mutants, all and control            85%, 70%       29/30, 18/20          29/30, 20/20
=================================== ============== ===================== =====================

The README's figures are this run's. The shift slacks are the sign-off's. The FIFO latency comes
from ``make -C tests/unit/latency``, which ``make handoff`` ran in this build, and the mutant count
rose with the bench checks of ``runs/mutants.rst``.

Worst paths
-----------

``make worst_paths`` on this layout, with the sign-off's parasitics, one corner a session. The
tables of each path, with launch, data, wire and skew, are in ``runs/worst-paths.rst``, whose
figures this run repeated to the tenth of a picosecond.

===== ====== ========== ======== ===========================================================
Mode  Corner Setup      Hold     Worst paths and their class
===== ====== ========== ======== ===========================================================
func  SS     +26.7 ps   +32.0 ps setup: five register-to-register paths of 18 to 25 cells in the
                                 CORDIC, a correlator, the divider and two rotators
func  FF     +178.5 ps  +13.4 ps hold: five scan links, a flop's QN straight into the next SI,
                                 with the capture clock 23 to 25 ps after the launch
shift SS     +63.6 ps   +32.0 ps setup: five crossing bounds of 600 ps from a lane 2 FIFO word
                                 into the aligner
shift FF     +306.8 ps  +13.4 ps hold: the same five scan links as in func
===== ====== ========== ======== ===========================================================

Our timer reads the worst setup at func SS 4.4 ps lower than the sign-off (+26.7 against +31.1)
on a CORDIC path, and agrees within 1.2 ps elsewhere. No path of the worst five touches an SRAM,
a port or a clock gate.

The clock stage added 625 hold buffers and the ECO stage 1,550. The ECO's repair started from 13
endpoints under its 12 ps hold margin at the slow and fast corners together, and ended at +13.9
ps at FF. Why it needed so many buffers for so few endpoints was not traced in this run.

With a period 10% shorter (847 ps), 548 setup endpoints at SS would miss. The worst are held up at
the launch: the x1 scan flop takes 137 to 141 ps into 7 to 21 loads, and fanned-out operands and
selects cost another 60 to 120 ps. The next fix would be to let the setup repair size scan flops up
and buffer those nets, and then to have synthesis build the CORDIC and divider carry chains as
prefix structures.

SRAM clock pins
---------------

The clock stage aims each SRAM clock pin 50 ps ahead of the mean arrival at the registers on that
macro's pins. Against that aim the pins arrived -14.8 to +15.8 ps off at SS and +14.1 to +31.7 ps
off at FF, where the tree's lead shrinks with the buffers' delay. Over every core_clk sink with the
SRAM pins in, the skew is 79.8 ps at SS and 46.9 ps at FF, against 33.9 and 21.9 ps over the
flip-flops, on which the plan judges skew. The table by macro is in ``runs/worst-paths.rst``.

Power and IR drop
-----------------

=============================================== ===========
Part of the power at SS (workload run)          mW
=============================================== ===========
Standard cells                                  15.0
SRAMs, the kit Liberty's own power              33.0
SRAMs, the requirements' stated power           29.2
Total                                           77.2
=============================================== ===========

The sign-off adds the stated power (3.5 mW per 256x128, 0.4 mW per 32x46) to what the kit's
Liberty gives (3.00 mW per 256x128 and 2.99 mW per 32x46, from ``power/instances.tsv``), so a
256x128 counts at 6.5 mW and a 32x46 at 3.4 mW. The static drop, 8.14 mV (1.29%) on VDD at the
store of correlator 1 and 8.40 mV (1.33%) on VSS at the clock root, is judged with both parts. The
SRAM figures rest on typical-only views, so the power and the drop are estimates.

DRC over the die
----------------

The deck runs on 83 of the die's 414 windows of 10 um in each run, drawn by ``--seed``. Beside the
release we ran ``signoff run signoff/pnt.toml --only drc --seed N -j 4``, each with its own
``--out``, for seeds 1 to 40 and 51 to 58, on the working tree's build of commit 7faeec7, whose
final DEF is the release's. Every one of the 48 runs passed with no marker.
``scripts/drc_windows.py`` counts the distinct windows over them and the default draw (``pnt``,
the first whole run under the new lock)::

  pnt: 83 windows, 83 not seen before, 0 markers, 83 of 414 covered so far
  drc-seed1: 83 windows, 53 not seen before, 0 markers, 136 of 414 covered so far
  drc-seed2: 83 windows, 33 not seen before, 0 markers, 169 of 414 covered so far
  ...
  drc-seed57: 83 windows, 0 not seen before, 0 markers, 334 of 414 covered so far
  drc-seed58: 83 windows, 1 not seen before, 0 markers, 335 of 414 covered so far
  drc_windows: 335 of 414 windows (80.9%) checked at least once, need 80%

The map has north at the top, one character a window, ``#`` for a window checked at least once::

  ##.#..####.#######
  ####..##..##.####.
  #####.#..######.##
  #####.#..#########
  #######...##.###.#
  ####.###.####.#.##
  #####.##..###.####
  #######.#.########
  ########.#########
  ##################
  ##################
  ##################
  ##################
  ######.###########
  ##################
  ########..##.#..##
  ####..##.#######.#
  #####.#..###..##..
  ##....###########.
  ##....##.#########
  ##....##..#######.
  ####..##.#######..
  ##.##.##.#.##...##

The draw favours windows with many cells. After the first seven draws, windows of more than 200
cells had been drawn three to five times each and windows of fewer than five cells (145 of them,
nearly all over the SRAMs) 0.1 times each, so the last draws added one to three windows each. The
79 windows never drawn lie over the block buffers' SRAM columns and in the empty south-west
corner, where the layout holds the grid and the wires above the macros.

Hand-off
--------

``make handoff`` wrote 16 files at commit be134ee with a clean tree and checked each view:

::

  layout: PASS GDS against DEF, every cell instance and its placement matches
  abstract: PASS LEF against DEF, size, pin names, pin edges and layers as the DEF and the floorplan have them, ...
  handoff: PASS func SS: pnt_func_SS.lib against the flat block on 388 ports, up to 0.01 ps optimistic and 6.44 ps pessimistic
  handoff: PASS shift FF: pnt_shift_FF.lib against the flat block on 388 ports, up to 0.01 ps optimistic and 3.09 ps pessimistic
  sdc: PASS pnt_func.sdc read with the netlist and SPEF, 6 clocks, no message
  reports: PASS lane spread up to 20.6 ps (limit 50.0), latency 262 cycles, 256 from the FIFO read side (limit 288)
  handoff-check: every view check passed, and failed on its spoiled input

Earlier runs under the new lock
-------------------------------

The first ``make signoff`` under the new lock, on the same layout, failed only the ``record``
check, because ``die_aspect`` was a new figure with no row in ``runs/signoff.csv``. A partial run
with ``--record`` (placement, bench, goals) wrote it, at commit 0d04226.

A first ``--release`` run in the working tree failed ``gatesim`` on the synthesized netlist, in
``test=errors``: ``ERRORS after a pause on every lane: register 034 reads 0000a000``. The bench
was being changed while the run compiled it, and that draft paused all four lanes at the same
moment, which leaves the lanes that lead by a cycle with data while the others are empty, a true
starvation error. The committed test pauses the lanes before the same bin (commit 5b53f13), and
``--only design,bench,gatesim`` then passed 22 of 22 gate-level runs. The release run above was
made from a clean checkout so that no such edit could reach it.

CI (``.ci/run``, with an empty HOME, from a fresh clone of commit 1783102) passed its 7 steps in
550 s.

After the release, ``make checks-selftest`` on this layout stopped before two of its cases: the
spoiled copies for lane spread and SLVT share could not be made, since the final database has port
buffers in front of the capture register and dont-touch clock gates that the spoil tried to swap.
Commit 78d6f9a fixed the spoil script (no check changed), and all six cases then failed as they must
(``lane_spread FAIL SS: 78.6 ps on lane 0``, ``vt_share FAIL 84.0% SLVT``, and the scan, unknown
and clock cases as before).

Not covered
-----------

The DRC deck ran on the windows counted above and no others. Antennas are not judged for this kit.
Paths through the SRAMs, their power and the IR drop are estimates on typical-only views. The
sign-off's RTL check left 694 of 33,499 compare points, all in the rotators' products, to 20,000
random cycles rather than a proof, while its equivalence check passed.
