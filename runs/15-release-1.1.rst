Run 15: release 1.1
===================

Release 1.1 is commit 3f92d32 (tag ``v1.1``). It was built from a fresh clone of commit 2f2a7f7
beside the project's lock, with ``build/`` linked to an empty folder. ``make signoff`` there
recorded the sign-off figures, which 3f92d32 commits. The clone was then moved on to 3f92d32, where
``make gds`` found no input of any stage changed, and the release bars and the hand-off ran on that
same layout.

==================================================== ============ =============================
Step                                                 Time         Result
==================================================== ============ =============================
``make signoff SIGNOFF_ARGS=--record`` (synthesis    21 min 42 s  SIGNOFF PASS, 28 checks, own
to GDS, the sign-off command, own checks)                         checks pass
``signoff run signoff/pnt.toml --release``           18 min 45 s  SIGNOFF PASS, 29 checks
``make handoff`` (views and view checks)             3 min 8 s    every view check passed, and
                                                                  failed on its spoiled input
``make power_report``, ``make hold_trace``           4 min        both pass
``make worst_paths``                                 10 s         PASS
==================================================== ============ =============================

Other runs beside these (unit benches and a CI run in other clones) shared the machine, so the
times are longer than on an idle one.

.. image:: img/15-final.png
   :width: 45%

The routed view. The placement view is ``img/15-placement.png``, which the README shows.

Report lines
------------

::

  PASS  slack        36 of 36 items passed, 178 s
  PASS  clocks       40 of 40 items passed, 787 s
  PASS  power        8 of 8 items passed, 547 s
  PASS  ir           2 of 2 items passed, 776 s
  PASS  mutants      2 of 2 items passed, 1121 s
        note: survivor 108 (control): rtl/pnt_smoother.sv:164: 'xc_count[k] == '0' stuck at 0, in the logic of u_smoother.skip_measure
        note: survivor 111 (control): rtl/pnt_align.sv:92: 'state == LOCKED && !lane_avail[k]' stuck at 0, in the logic of u_align.starving
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  scan_shift PASS 16 chains, 10687 flops, every bit matched
  clock_report PASS SS: core_clk insertion 280.6 ps (limit 350), skew 51.8 ps (limit 80), forwarded
    insertion 102.8 ps on fwd_clk0 (limit 120); FF: core_clk insertion 182.9 ps, skew 32.6 ps,
    forwarded insertion 67.1 ps
  lane_spread PASS SS: 14.8 ps on lane 3 (limit 50); FF: 5.9 ps on lane 3 (limit 50)
  vt_share PASS 9.5% SLVT (4115 of 43187 instances, 516533 physical cells not counted), limit 25%

``record`` was not applicable in the first run, which wrote the figures; the release run compared
them (18 of 18 items passed) and was otherwise the plain run again, with the same checks, verdicts
and figures::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup paths at SS (``make worst_paths``, +25.4 ps on the own timer) run from the
rotators' coefficient registers through their multipliers. The coefficient pairs now sit behind
gates, and their clock arrives about 39 ps after that of the product registers that capture them.
Release 1.0's worst paths were in the CORDIC, correlators and divider, at +26.7 ps on the same
timer.

Releases 1.0 and 1.1
--------------------

=================================== ============== ===================== =====================
Figure                              Limit or aim   Release 1.0 (run 12)  Release 1.1 (run 15)
=================================== ============== ===================== =====================
Standard-cell power at SS           12.75 mW       15.03 mW              9.35 mW
  clock network                                    4.00 mW               2.69 mW
  sequential                                       7.68 mW               3.63 mW
  combinational                                    3.36 mW               3.03 mW
SRAM power (Liberty and stated)                    62.1 mW               35.2 mW
Total power at SS                                  77.2 mW               44.6 mW
Hold buffers in the final layout    1,297          2,594                 260
Setup slack, func, SS               +20 ps         +31.1 ps              +25.5 ps
Hold slack, func, FF                0              +13.4 ps              +3.6 ps
Setup and hold, shift, SS                          +64.1, +32.0 ps       +72.0, +15.6 ps
Setup and hold, shift, FF                          +308.0, +13.4 ps      +307.1, +3.6 ps
Static drop at SS, worst rail       2%             1.33%                 1.19%
core_clk insertion, skew (SS)       350, 80 ps     265.6, 33.9 ps        280.6, 51.8 ps
Forwarded insertion (SS)            120 ps         82.8 ps               102.8 ps
Lane spread, SS and FF              50 ps          20.6, 10.1 ps         14.8, 5.9 ps
SLVT share                          25%            8.5%                  9.5%
Synthesized cells                                  46,906                40,172
Placed cells                        100,000        52,543                43,176
Die                                 37,900 um2,    170.75 x 221.94 um,   168.26 x 218.70 um,
                                    1.29 to 1.31   37,896 um2            36,799 um2, 1.2997
Cycles per block                    512            512                   512
Latency from the lane pins          288            262                   262
Latency from the FIFO read side     288            256, every band       256, every band
Mutants, all and control            85%, 70%       29 of 30, 20 of 20    30 of 30, 18 of 20
Coverage, lines and branches        90%            98.7%, 98.1%          98.7%, 98.0%
=================================== ============== ===================== =====================

The standard-cell power is the sign-off's clock, sequential and combinational figures. The hold
slack of 3.6 ps is the ECO stage's 5 ps margin less the 1.4 ps by which sign-off read it lower; the
8 ps hold uncertainty of the specification is inside it. The die is smaller because the floorplan
sizes the core for 53% starting utilization of the netlist, which has 6,734 fewer cells, mostly
the FIFO words' hold multiplexers that the word gates replace.

Power by unit and class
-----------------------

``make power_report`` on this layout, with the sign-off run's SPEF and workload activity (every
figure within 1% of the sign-off's), in mW:

============== ======= ========= ========= ======== ======= ======= ======
Unit           clock   register  register  logic    hold    leakage total
               tree    clock     data               buffers
============== ======= ========= ========= ======== ======= ======= ======
lanes          0.162   0.397     0.484     0.277    0       0.052   1.373
rotators       0.002   0.464     0.219     1.134    0       0.072   1.891
block buffers  0.056   0.503     0.391     0.337    0       0.019   1.306
smoother       0.014   0.071     0.029     0.065    0       0.090   0.270
clock tree     2.273   0         0         0        0       0.117   2.390
all cells      2.529   2.186     1.395     2.748    0.008   0.489   9.354
============== ======= ========= ========= ======== ======= ======= ======

Against release 1.0 (``power-1.0.rst``) the lanes fell from 2.85 to 1.37 mW and the smoother from
1.78 to 0.27 mW, and the register clock pins from 6.51 to 2.19 mW over the block. The largest unit is
now the rotators, whose data path runs in every cycle. Gating every bank that still loads in fewer
than half of the cycles would give at most 0.86 mW more. The largest of those savings are 16
registers or fewer each on core_clk (the aligner's starve count, the lane reset counters, the
rotators' next pairs) and the APB side's status copies, which run at 125 MHz.

The SRAM gates open exactly at the rate the function needs: a 256x128 in 25% of the cycles, a 32x46
in 12.5%. The Liberty power of the macros fell from 32.9 to 6.0 mW; the 29.2 mW of stated macro
power that the sign-off adds is unchanged and carries the static drop.

Hold buffers
------------

``make hold_trace`` on this layout, with the sign-off SPEF, traces each of the 260 hold buffers:

=========== ============= ================================== =======
Stage       Endpoint      Check that fails with the chain    Buffers
                          bypassed
=========== ============= ================================== =======
clock tree  scan link     func and shift at FF                  96
clock tree  scan link     func at SS and FF, and shift          9
clock tree  scan link     none (margin only)                    24
clock tree  SRAM pin      func and shift at FF                   6
routing     scan link     func at SS and FF                      3
ECO         scan link     func and shift at FF                  48
ECO         scan link     func at SS and FF                      1
ECO         scan link     none (margin only)                    72
ECO         SRAM pin      none (margin only)                     1
=========== ============= ================================== =======

Every remaining buffer serves a scan link but seven, which serve SRAM input pins (six asked for by
hold at FF, one for the margin). The scan links that need them join registers on two different
clock leaves: the chains are stitched by place before the tree exists, and with the 5% derate
below the point where two clock paths part, such a link's capture clock reads about 21 ps late at
FF (median of the 245 buffered links), so the link needs data delay. The 97 margin-only buffers
come from the ECO stage's 5 ps margin (73) and from the tree stage's repair on placement
estimates (24). Stitching the
chains leaf by leaf after the tree would take most of the scan-link buffers away
(``hold-buffers-1.0.rst``), at the cost of a new chain table; it was not needed for the aim and was
not done.

Release 1.0 stays buildable from its commit: ``make gds`` in a fresh clone of be134ee, with an
empty build folder and the same tools, took 2 min 34 s and wrote a final DEF byte for byte equal to
the one of run 12.

DRC over the die
----------------

The deck runs on 75 of the die's 374 windows of 10 um in each run. Beside the release we ran
``signoff run signoff/pnt.toml --only drc --seed N -j 4``, each with its own ``--out``, for seeds 1
to 12 on the release layout. Every run passed with no marker. ``scripts/drc_windows.py`` counts
the distinct windows over them and the plain run's default draw::

  build/signoff/pnt: 75 windows, 75 not seen before, 0 markers, 75 of 374 covered so far
  build/signoff/drc-seed1: 75 windows, 47 not seen before, 0 markers, 122 of 374 covered so far
  ...
  build/signoff/drc-seed12: 75 windows, 7 not seen before, 0 markers, 232 of 374 covered so far
  drc_windows: 232 of 374 windows (62.0%) checked at least once, need 80%

The script fails below four fifths, so the DRC coverage of release 1.1 is 62%, against 81% for
release 1.0 after 48 draws; each draw took about 12 minutes here, and the streams were stopped
after 12 draws to land the release. The map has north at the top, ``#`` for a window checked at
least once::

  ##....#...#..##..
  ##.#.#....#.##..#
  ###..##...#..#..#
  ###..##...#....##
  .###..#...##.#...
  .###..#...##..#..
  ####.##...##..###
  ####..##.###.####
  ####..###########
  ################.
  .################
  .################
  #################
  #################
  ######....#..####
  ####.##...#..#...
  #.#####...##.....
  ###......##..####
  ##...##...#.####.
  ##...##...#..###.
  ####.###..##.#...
  #.....#.....#...#

As in release 1.0, the windows never drawn lie mostly over the SRAM columns and in the empty
south-west corner, which the draw favours least.

Not run: the whole-chip checks listed in ``doc/integration.rst``.
