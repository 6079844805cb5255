Run 23: release 3.0, the compact derivative
===========================================

Release 3.0 lays the release 2.2 function out again in the channel's compact slot: an outline of at
most 30,000 um² at 1.3 high for 1 wide, signed off at 1.0625 GHz only. The RTL, testbench, clocks,
modes, ports and pin sides are release 2.2's. The derivative is built with ``make PRODUCT=pnt_compact``
in ``build/pnt_compact``, synthesized and closed against the 1.0625 GHz func constraints, and signed
off by ``signoff/pnt_compact.toml``. Its floorplan and derivation are in the plan (section Compact
derivative), with the review of that section in ``doc/design_review.rst`` (K-1 to K-7).

Run 23 is the layout of commit fdce095. Its synthesis is run 21's and its floorplan to placement
run 22's, whose inputs did not change since, and every stage from the clock tree on was built
again after the scan order fix. Built again at 8ef4201 from synthesis in an empty folder
(``build/pnt_compact_check``), it gave the same final DEF byte for byte. Its final DEF has
SHA-256 ``5546f282...`` and its GDS ``4e04a4d8...``. Runs 21 and 22 were the derivative's first two
layouts and are described below.

.. image:: img/23-placement.png
   :width: 45%

.. image:: img/23-final.png
   :width: 45%

Floorplan
---------

The die is 151.902 by 197.370 um (29,981 um², 1.2993 high for 1 wide) and the core 147.582 by
193.050 um. The macros keep the released arrangement: bands 0 and 1 in the north row, bands 2 and 3
in the south row, each band's pair facing a 10 um channel for its controller. Only the room around
the rows changes. The strips beside the 89.88 um middle shrink from 37.03 to 28.85 um and the
central channel between the rows from 45.6 to 24.0 um, so the smoother moves from the channel into
the east strip beside rotators 1 and 3, and the correlators spread from the west strip into the
channel's west half. Rotator 2 stands beside band 2's controller in the south-west channel.

.. image:: img/23-floorplan.png
   :width: 45%

``scripts/region_density.py`` on the final DEF gives each region's cells and taps against its free
area (run 20, the released layout, in brackets)::

  region                          size (um)  free um2   cells  cell um2  density
  west strip                 28.86 x 193.05      3128   11062      1432    45.8%   (30.7%)
  central channel             89.89 x 22.00      1978    7254      1021    51.7%   (51.6%)
  east strip                 28.83 x 193.05      5565   18934      2756    49.5%   (25.1%)
  south channel 49.7           8.01 x 85.00       681    3017       404    59.3%   (42.8%)
  lane fences                       4 boxes      2124    2890       936    44.1%   (39.7%)
  core                      147.58 x 193.05     15535   50085      7598    48.9%   (34.9%)

The utilization that the floorplan check counts (cells after the scan swap, taps and macros over
the core) is 65.3% at the floorplan and 66.2% after placement, against 53.4% and 54.1% for the
released die. The sign-off's own figure is 66.8% on the final layout.

Congestion at global route
--------------------------

``make congestion_map PRODUCT=pnt_compact`` routes the clock-tree database globally as the routing
stage does and colours each 2.28 um tile by its worse direction. No tile is over 100%, and 3 of
5,829 are over 80%, all over correlator store 1 at the west mouth of the central channel, where only
M6 is free across the store. The router's own figure for that spot is 112% of what detailed routing
can fill, and 0.0% of the die is above 100%. Detailed routing ended with 0 violations.

.. image:: img/23-congestion.png
   :width: 60%

::

  layer   direction       tracks   blocked      free    demand   usage
  M3      vertical       1460120    596821    863299    145637   16.9%
  M4      horizontal     1093792    457735    636057    112964   17.8%
  all     horizontal     3274992   1367692   1907300    244526   12.8%
  all     vertical       3376268    833201   2543067    302169   11.9%

The released layout of run 20 peaks at 70.8% on the same measure (``runs/img/20-congestion.png``).

Runs 21 and 22
--------------

Run 21 was the first layout, built at e7b6555 with the APB pins centred on the east strip. The
strip is 28.85 um wide and the APB run 31.5 um long, so its last pins stood 0.8 um from the
north-east corner of the die, outside the core's span. Its sign-off ran as far as the SRAM checks,
all passing (setup +25.1 ps at the clock-tree stage, 107 hold buffers), and was stopped once the
floorplan script changed. Run 22 (db7b467) ends the APB run at the core's east edge.

Run 22's sign-off failed equivalence and the workload run::

  FAIL  equiv   5 of 6 items passed
        fail macros: 2 of 1274 macro inputs differ from the synthesised netlist:
        g_buffer[2].u_buffer.u_sram_odd.u_macro/wd_in[21], g_buffer[2].u_buffer.u_sram_even.u_macro/wd_in[21]
  ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL: output at cycle
        3235: block matches no expected block (against block 0: band 2, bin 8, ...)

The net was cut in the clock-tree stage. The chain-end flop of chain 5 after placement was
``g_buffer[2].u_buffer.hold_word[21]``, whose output a slew buffer of the placement's repair drove
to both the inverter in front of the two macros' ``wd_in[21]`` and the ``scan_out[5]`` port buffer.
The scan order step moves ``scan_out`` to the chain's new last flop, and it walked back from the
port through every buffer to the flop, so it moved the input of that shared slew buffer, and the
macros took their write data from a correlator register. ``flow/scan_order.tcl`` now moves only
through buffers whose outputs feed nothing else (fdce095), and in run 23 the port buffer moves
while the slew buffer stays on its flop. The released product never met this case: its flow,
rebuilt from the clock-tree stage with the fix, gives the same database and the same final DEF.
Nothing in the layout flow itself compares the netlist with synthesis after placement, so only the
sign-off caught it (the project's own equivalence check reads the placed database).

Sign-off
--------

``signoff run signoff/pnt_compact.toml --record`` on run 23::

  PASS  equiv        6 of 6 items passed, 671 s
  PASS  slack        36 of 36 items passed, 712 s
  PASS  power        8 of 8 items passed, 1408 s
  PASS  ir           2 of 2 items passed, 1731 s
  PASS  routing      5 of 5 items passed, 1933 s
  PASS  drc          3 of 3 items passed, 2474 s
        note: the deck ran on 64 of the die's 320 windows; --seed draws others
  SIGNOFF PASS pnt_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pnt_compact.toml --release`` on the same layout, in the working checkout at
fd0f4c8 where only documents were changed (not a clean checkout), passes the release bars, its
goals (die area and aspect, latency and throughput) and the record's 18 figures::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pnt_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 98.7% of lines and 98.0% of branches, and 28 of 30 mutants and 19 of 20 control
mutants are caught, as for release 2.2, whose RTL and bench these are.

Worst paths
-----------

``make worst_paths PRODUCT=pnt_compact`` times the final layout with the sign-off SPEF::

  mode   corner    setup     hold
  func   SS         17.4      8.9
  func   FF        183.6      0.8
  shift  SS         33.7      8.9
  shift  FF        289.5      0.8

  #     slack class                launch    data cells   wire   skew  start, end
  1      17.4 register to register   60.2   787.4    26    3.9  -31.1  u_cordic.iteration[4]/QN, u_cordic.y[25]/D
  4      18.1 register to register   99.6   740.6    21    6.9  -33.7  g_rotator[1].u_rotator.live_cos[4]/QN, .product_qc[21]/D

The worst setup paths are the CORDIC's micro-rotation (26 cells, 4 ps of wire) and a rotator
product, each about 31 ps short of its clock against its launch. Wire is a small part of every one
of them. Of the 904 endpoints with less than 94 ps in hand, 324 are the smoother's, 212 the
correlators' and 67 the CORDIC's. The worst hold paths at FF (0.8 ps) are scan links of rotator 2,
each captured about 31 ps after its launch.

The hold buffers, by the stage that added them::

  stage        database  added        log
  cts               137    137        137
  route             139      2          2
  final             202     63         63

That is 202 against run 20's 84 and the limit of 300. ``make hold_trace PRODUCT=pnt_compact``
traces each of them with the sign-off SPEF: 106 stand at SRAM pins (57 in run 20) and 95 on scan
links, and 152 are asked for by a sign-off check, 50 only by the repair's margin::

  stage       endpoint class        asked by                         buffers
  clock tree  scan link             func FF, shift FF                     12
  clock tree  SRAM pin              func FF, shift FF                     67
  clock tree  SRAM pin              margin only                           35
  ECO         scan link             func FF, shift FF                     56
  ECO         SRAM pin              func FF, shift FF                      4

 The core_clk skew over the flip-flops is 76.8
ps at SS (49.5 in run 20), and a larger skew means more links where the capture comes later than
the launch.

Own checks
----------

``make signoff-own-grades PRODUCT=pnt_compact`` on run 23, at its one grade::

  base scan_shift PASS 16 chains, 10834 flops, every bit matched
  base xcheck PASS rtl: 3714 samples after reset, no control output unknown; netlist: the same
  base clock_report PASS SS: core_clk insertion 321.8 ps (limit 350), skew 76.8 ps (limit 80),
       forwarded insertion 105.6 ps on fwd_clk3 (limit 120); FF: 197.1 ps, 43.2 ps, 67.5 ps
  base lane_spread PASS SS: 17.8 ps on lane 3 (limit 50); FF: 7.0 ps on lane 3
  base vt_share PASS 6.3% SLVT (2760 of 43786 instances), limit 25%
  base worst_paths PASS hold buffers added by the clock stage 137, by the ECO stage 63, 202 in the
       final layout (limit 300)
  base pin_check PASS 399 pins equal; 399 pins of floorplan/pins_release.txt on the same edges in
       the same order, fwd_clk0 to fwd_clk3 at the centres of their runs
  base power_report PASS 9.403 mW in standard cells (limit 9.6 mW) and 35.202 mW in SRAMs

Every check passes, but the core_clk skew is within 3.2 ps of its limit. The latest flop is in
correlator 0 at the north end of the west strip (321.8 ps), the earliest in band 2's buffer
controller (245.0 ps). The trunk reaches the west branch along the 24 um channel and the branch
then serves the whole 193 um height of the west strip. The sign-off's own clock figures
(267.0 ps insertion and 58.0 ps skew, with its own reference) are lower. On the routed layout the
SRAM clock of band 0's odd macro arrives 34 ps after its aim, a lead of 12 ps, where the clock-tree
stage had it 2 ps off. A west branch split north and south, or a tap for the far north-west, is the
next layout's change; it was not tried, because the DRC draws of this layout take the rest of the
session.

``make mtbf PRODUCT=pnt_compact`` characterises the synchronizer flops of this layout again with
SPICE, since the flops, slews and loads come from the layout (an ``SDFHx2`` stands among the
synchronizers here, which run 20 did not have), and times each synchronizer with the sign-off SPEF::

  Class                         Bits  Data (MHz)  t_r 1.0625 (ps)  MTBF 1.0625 (years)
  Write pointers into core_clk  20    531.2       811              2.3e15
  Lane reset handshake          8     265.6       762              8.2e13
  Overflow toggles              4     66.4        709              4.2e12
  Reset pins                    3     1.0         751              7.2e15
  One tracker                   64                                 4.0e12
  Chip, 4 trackers              256                                1.0e12

  mtbf reset pins: least spacing of edges on each pin for 1e+05 years, rounded up, base 5.55e-08 ns

The chip reaches 1.0e12 years at SS and 100 °C against 1e5 (run 20: 1.1e11 at 1.0625 GHz). The
SS flop τ is 11.87 to 12.55 ps. At this grade the reset pins need no spacing beyond the
interface's three-cycle low time.

Before and after
----------------

Release 2.2 is run 20 at 1.0625 GHz (``signoff/pnt.toml`` and its own checks at the base grade);
the derivative is run 23.

====================================  =======================  =======================
figure                                release 2.2, run 20      derivative, run 23
====================================  =======================  =======================
sign-off, plain                       PASS                     PASS
die (um), area, aspect                168.264 x 218.700,       151.902 x 197.370,
                                      36,799 um², 1.2998       29,981 um², 1.2993
utilization, placed / sign-off        54.1% / 54.6%            66.2% / 66.8%
setup SS / hold FF, func (ps)         +58.5 / +1.8             +18.2 / +0.9
cells, synthesis / placed             41,486 / 45,102          39,799 / 43,775
cell area (um²) / wire (mm)           7,556 / 290.2            7,414 / 313.5
standard cells at SS (mW)             9.52                     9.40
  clock tree / register clock pins    2.43 / 2.36              2.49 / 2.35
  register data / combinational       1.51 / 2.81              1.51 / 2.72
  hold buffers / leakage              0.003 / 0.41             0.010 / 0.33
core_clk insertion / skew, SS (ps)    293.5 / 49.5             321.8 / 76.8
forwarded insertion, SS (ps)          106.0                    105.6
lane spread, SS / FF (ps)             17.6 / 6.5               17.8 / 7.0
hold buffers                          84                       202
SLVT share                            8.8%                     6.3%
static IR drop at SS, worst rail      0.93%                    0.91%
synchronizer MTBF, chip (years)       1.1e11                   1.0e12
latency, FIFO side / lane pins        256 / 262                256 / 262
====================================  =======================  =======================

The clock and hold figures are the project's own (``make clock_report``, ``make worst_paths``), the
others the sign-off's. The derivative's latency from the lane pins is the sign-off bench's 262
cycles; the FIFO-side figure is the RTL's, which the derivative shares.

The wire grew by 23.3 mm although the die is smaller: the vertical layers carry all of it (M3
+9.8, M5 +13.8 and M7 +4.2 mm) while M2 lost 6.3 mm. The narrower strips stack the units north to
south, the smoother over most of the east strip's height where it sat in a 44 um channel, and the
correlators along the west strip and into the channel. This is read from the layer split and the
pictures, not measured net by net. The scan links grew from 27.9 to 29.6 mm. The derivative has
1,327 fewer placed cells and 142 um² less cell area, since it is synthesized and repaired at
1.0625 GHz where the released layout is closed at 1.1875 GHz.

Released product
----------------

The released product is built from the same scripts. Its layout was rebuilt in a fresh folder
(``build/pnt_check``) from synthesis after the product line was added (e7b6555), and from the
clock-tree stage after the scan order fix (fdce095). Both times its final DEF came out byte for
byte release 2.2's (SHA-256 ``a92fb2b92a6b6732...``), so its release 2.2 sign-off stands.

DRC
---

A draw of the sign-off's deck checks 64 of the die's 320 windows of 10 um. ``make
drc-seeds-choose`` screened seeds 1 to 60 on the run 23 GDS, each on one thread and stopped once its
windows were written. Seeds 25 and 29 were left out, because their 64 window files mapped to 63
windows, which the screening counts as a failure. The other 58 were taken one at a time for the
most windows not yet covered, which gave 21 seeds for an expected 256 windows. The list
(``signoff/drc_seeds_pnt_compact.txt``, with the sign-off's default draw last) was then drawn in
full by ``make drc-windows PRODUCT=pnt_compact``, four draws side by side on three threads each,
from 17:00 to 19:30. Every draw passed with 0 markers, and each full draw picked exactly the
windows of its screening (``runs/drc-windows-3.0-run23.txt``, with the map)::

  build/signoff/drc-pnt_compact-seed1: 64 windows, 64 not seen before, 0 markers, 64 of 320 covered so far
  build/signoff/drc-pnt_compact-seed34: 64 windows, 2 not seen before, 0 markers, 256 of 320 covered so far
  build/signoff/drc-pnt_compact-default: 64 windows, 0 not seen before, 0 markers, 256 of 320 covered so far
  drc_windows: 256 of 320 windows (80.0%) checked at least once, need 80%
  drc-windows PASS 256 of 320 windows (80.0%) checked at least once, need 80%

The share meets 80% with no window to spare. Of the 64 windows left, 58 lie in the columns of the
SRAMs (x = 40 to 50, 60 to 90 and 110 to 120 um), which the draws pick seldom, and they were not
checked.

CI
--

``.ci/run`` on a fresh clone of b3a5fe8 with an empty HOME passed its 12 steps in 861 s, the
longest being the two early checks side by side (777 s for the released product, 753 s for the
derivative)::

  place          passed        0 s     83 s
  place_compact  passed        0 s     67 s
  early          passed       83 s    777 s
  early_compact  passed       67 s    753 s
  check_compact  passed       67 s      1 s
  ci: exit 0 after 861 s

Not run
-------

- The release 3.0 sequence from a clean checkout (``make signoff`` building both products and
  signing off ``pnt.toml``, ``pnt_fast.toml`` and ``pnt_compact.toml``, ``--release`` on all three,
  ``make handoff`` for both) was not run. The derivative's plain and ``--release`` runs, own checks,
  MTBF, hold trace and hand-off ran in the working checkout on the build folder of run 23.
- The released product was signed off again at 1.0625 GHz only: ``signoff run signoff/pnt.toml``
  at 8757494, with the bumps in their own file, passes with 29 checks and run 20's figures (setup
  +58.5 ps, hold +1.8 ps, 0.926% of drop). ``signoff/pnt_fast.toml`` was not run again.
- The own checks' spoiled inputs (``make checks-selftest``) were not run on the derivative; each
  was seen to fail on the released product.
- ``make equiv PRODUCT=pnt_compact`` (the placed, stitched netlist against the RTL) gives
  EQUIVALENT. The routed netlist is compared by the sign-off alone, as run 22 showed.
- The chip's bump map over the compact slot is not known, so the IR drop stands on the assumed
  bumps (K-7).
- No test patterns were generated for the release 3.0 netlist.
- A second layout for the skew and SRAM lead margins was not tried (Own checks).
