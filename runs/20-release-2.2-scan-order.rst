Run 20: release 2.2, scan chains ordered by clock arrival
==========================================================

Run 19's layout of release 2.2 met every target but two: it had 362 hold buffers against 300, and
its DRC draws covered 51.6% of the die against 80%. This run lays release 2.2 out again with one
change to the clock-tree stage, which orders the scan chains by clock arrival once the trees are
built. The RTL, constraints, floorplan and every other setting are run 19's. The layout was built
from commit a87e50f with every stage after synthesis started empty; its final DEF (SHA-256
``a92fb2b9...``) came out the same from a second build folder.

.. image:: img/20-final.png
   :width: 45%

.. image:: img/20-placement.png
   :width: 45%

Hold buffers
------------

In run 19 the hold repair of the clock-tree stage put 293 buffers in, and 253 of the 362 in the
final layout sat on scan links (``SI`` pins), every one between two registers on leaves of
different clock gates. A chain stitched by location after global placement steps freely between
registers of different gates; where the capturing register's clock comes later than the launching
one's by more than the link's clock-to-output, the link needs data delay in func (``scan_en`` is
free during the repair) and in shift. The LVT tree buffers of run 19 widened the skew between
neighbouring leaves, which is why the count rose from release 2.1's 243.

The clock-tree stage now orders each chain again before its repairs (``flow/scan_order.tcl``). A
chain keeps its registers, its scan ports and its place in the floorplan. Its registers are sorted
into bands of 5 ps of early clock arrival, from the chain's latest arrival down, and each band runs
on the stitch's serpentine, every second band backwards. A link inside a band sees at most 5 ps of
later capture clock, and a link from one band to the next goes from a later clock to an earlier
one. The stage writes the chain list that the scan check reads (``scan_chains.txt`` in its
folder). From the stage's log::

  scan order: chain 5 on core_clk, 703 flops on 39 leaves in 3 bands of 5 ps, 0 links rise by more, link length 1778 um (stitch 1479 um)
  scan order: chain 12 on core_clk, 704 flops on 51 leaves in 4 bands of 5 ps, 0 links rise by more, link length 2477 um (stitch 1861 um)
  scan order: 0 links rise by more than 5 ps
  cts: slow setup WNS 21.6 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps

The scan links grew from 23.6 to 28.9 mm in all, and the design's wire from 283.1 to 290.2 mm.
``make hold_trace`` on the final layout with the sign-off SPEF traces each of the 84 buffers::

  Hold buffers of the final layout: 84, of which by stage clock tree 70, routing 2, finishing 0, ECO 12

  stage       endpoint class        asked by                         buffers
  clock tree  scan link             func SS, func FF, shift SS, shift FF   13 (all sessions)
  clock tree  SRAM pin              func FF, shift FF                     33
  clock tree  SRAM pin              margin only                           24
  routing     scan link             func SS, func FF                       2
  ECO         scan link             func FF, shift FF, or margin          10
  ECO         register to register  margin only                            2

  corner links                     count distance  nominal   timed   slack
  FF     unbuffered, one leaf       5645      1.4      0.0    -0.5    24.9
  FF     unbuffered, two leaves     5157      2.0      0.0    -8.5    17.0

(The first table is condensed from ``build/pnt/reports/hold_trace.txt``, which splits the scan
links of each stage by the sessions whose check fails with the buffer bypassed.) The 57 buffers at
the SRAM pins are the macros' 50 ps of hold, as before; 29 of all 84 serve only the repair's margin.

Sign-off
--------

``signoff run ... --record`` in the working tree, one configuration after the other, beside two
streams of DRC draws::

  SIGNOFF PASS pnt_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  mutants      all 28 of 30 (93.3%), control 19 of 20 (95%); survivors 7, 23 and 108 as in run 19
  PASS  coverage     lines 1220 of 1236, branches 494 of 504
  PASS  ir           fast: VDD 0.88 %, VSS 1.03 %
  figures (pnt_fast): setup_slack_ns 0.016899 hold_slack_ns 0.001794 power_mw 49.747
                      cell_area_um2 7555.7 wire_length_um 290240 placed_cells 45102
  figures (pnt):      setup_slack_ns 0.058503 hold_slack_ns 0.001794 power_mw 44.714

The plain runs before them failed only on ``record``, since the wire length had moved by more than
its 2% and the setup slack at 1.0625 GHz by more than its tolerance (+83.0 to +58.5 ps). The worst
path at that grade is now the crossing bound from a lane's FIFO word into the aligner, whose bound
is two thirds of a cycle and so gains only 40 ps over the faster grade's.

The own checks at both grades (``make signoff`` in the working tree)::

  fast scan_shift PASS 16 chains, 10834 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown; netlist: the same
  fast clock_report PASS SS: core_clk insertion 293.5 ps (limit 350), skew 49.5 ps (limit 80),
       forwarded insertion 106.0 ps on fwd_clk2 (limit 120); FF: 186.0 / 30.2 / 66.9 ps
  fast lane_spread PASS SS: 17.6 ps on lane 3 (limit 50); FF: 6.5 ps on lane 3
  fast vt_share PASS 8.8% SLVT (3978 of 45113 instances), limit 25%
  fast worst_paths PASS func SS setup 16.3 ps, FF hold 1.8 ps; shift SS setup 57.9 ps, FF hold
       1.8 ps; hold buffers added by the clock stage 70, by the ECO stage 12, 84 in the final
       layout (limit 300)
  fast pin_check PASS 399 pins equal
  fast power_report PASS 10.539 mW in standard cells (limit 10.6 mW) and 39.208 mW in SRAMs
  base worst_paths PASS func SS setup 57.9 ps, FF hold 1.8 ps; 84 hold buffers (limit 300)
  base power_report PASS 9.520 mW in standard cells (limit 9.6 mW) and 35.194 mW in SRAMs

The release bars ran in a fresh clone of a354076 with ``build/`` linked to an empty folder:
``make gds`` rebuilt the layout in 5 min 24 s, with the final DEF ``a92fb2b9...`` byte for byte the
working tree's, and the two configurations then ran one after the other::

  SIGNOFF PASS pnt_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (40 min 44 s)
  SIGNOFF PASS pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (39 min 39 s)

``make handoff`` in the working tree (10 min 41 s) wrote the views of func at both grades and
shift, and every view check passed and failed on its spoiled input::

  lef_release: PASS build/pnt/handoff/pnt.lef is byte for byte the released abstract (932c7d82...)
  handoff-check: every view check passed, and failed on its spoiled input

CI (``.ci/run`` with an empty HOME in a fresh clone of a354076, beside two DRC draws) passed 9
steps in 636 s; the function checks took 508 s and the unit benches, the register file's new test
among them, 555 s. After the DRC draws were added to the documents and ``tb/pending`` was emptied,
CI in a fresh clone of 49c996e with an empty HOME passed the same 9 steps in 619 s.

Power
-----

Standard-cell power at SS at 1.1875 GHz by class (``make power_report``), run 19 against run 20:

=====================  ========  ========
class (mW)             run 19    run 20
=====================  ========  ========
clock tree             2.707     2.709
register clock pins    2.619     2.619
register data          1.666     1.680
combinational          3.105     3.119
hold buffers           0.013     0.003
leakage                0.399     0.409
standard cells         10.509    10.539
=====================  ========  ========

The longer scan links load the registers' outputs, which toggle in func, and the register data and
combinational classes each rose by 14 uW. The ECO stage's threshold recovery moved 5,652 cells
(4,918 in run 19), but the SLVT share rose from 8.3% to 8.8%, which the leakage follows. Both
grades stay under their targets, by 61 uW at 1.1875 GHz and by 80 uW at 1.0625 GHz.

Synchronizer MTBF
-----------------

``make mtbf`` on this layout with the sign-off SPEF gives the chip 1.1e11 years at 1.0625 GHz and
2.8e7 years at 1.1875 GHz (run 19: 6.6e10 and 1.6e7), with the characterisation unchanged (SS τ
12.06 / 11.88 ps). ``u_reset.u_core_reset_sync`` has the least resolution time, 533 ps at the
faster grade. The plan's tables are this run's.

DRC
---

The sign-off's deck runs on 75 of the die's 374 windows of 10 um a draw. The default draw of the
``--record`` run of ``pnt_fast`` and 31 ``--seed`` draws cover 323 windows, 86.4%, none with a
marker (``runs/drc-windows-2.2-run20.txt``, with the map)::

  default draw (pnt_fast): 75 windows, 75 not seen before, 0 markers, 75 of 374 covered so far
  --seed 1: 75 windows, 45 not seen before, 0 markers, 120 of 374 covered so far
  --seed 48: 75 windows, 6 not seen before, 0 markers, 244 of 374 covered so far
  --seed 138: 75 windows, 7 not seen before, 0 markers, 289 of 374 covered so far
  --seed 187: 75 windows, 5 not seen before, 0 markers, 323 of 374 covered so far
  drc_windows: 323 of 374 windows (86.4%) checked at least once, need 80%

Every draw ran ``signoff run signoff/pnt_fast.toml --only drc --seed N -j 3`` into a folder of its
own on the same GDS, and each ended with the drc check passed and 0 markers. The draw picks its
windows in its first four minutes and picks them the same way whatever the thread count: seeds 1
and 2, started again on one thread and stopped once the windows were written, picked exactly the
windows of their full draws on three threads.

The first 14 draws (the default and seeds 1 to 6, 19, 23, 25, 28, 30, 33 and 48) were run in the
order of the seeds, and after seed 6 a draw that would add fewer than 12, then 9, then 6 new
windows was stopped before the deck ran; they reached 244 windows (65.2%). The draw picks windows
over the SRAMs seldom, so later draws added 1 to 8 windows each. The next 18 draws were chosen:
198 seeds from 1 to 209 were started on one thread each, three to thirteen side by side, and
stopped once their windows were written (about four minutes each); of the 374 windows, 367 were
picked by at least one of them or by an earlier draw. Seeds were then taken one at a time for the
most windows not yet covered, counting draws already under way, and drawn in full, four side by
side on three threads each (27 to 34 minutes a draw). They added 3 to 7 windows each, 79 in all.
Of the 51 windows left (the dots of the map), seven were picked by no seed; 32 lie at least half
over an SRAM, 11 on the die's edge and 8 elsewhere. Run 19's draws were of another layout and do
not count here. The script that started and stopped the screening draws and chose the seeds is not
kept in the repository; ``runs/drc-windows-2.2-run20.txt`` lists the 32 counted draws, and any of
them can be drawn again with its seed. (Added after release 2.2: the list now stands as an input in
``signoff/drc_seeds_pnt.txt``, ``make drc-windows`` rebuilt this map from it, reusing these draws,
and ``make drc-seeds-choose`` screens and chooses seeds as described here.)

Before and after
----------------

====================================  ==============  ==============  ==============  ==============
figure                                run 19, 1.0625  run 19, 1.1875  run 20, 1.0625  run 20, 1.1875
====================================  ==============  ==============  ==============  ==============
sign-off                              PASS            PASS            PASS            PASS
setup SS / hold FF, func (ps)         +83.0 / +1.8    +16.7 / +1.8    +58.5 / +1.8    +16.9 / +1.8
standard cells / SRAMs at SS (mW)     9.49 / 35.19    10.51 / 39.21   9.52 / 35.19    10.54 / 39.21
static IR drop at SS, worst rail      0.93%           1.03%           0.93%           1.03%
SLVT share                            8.3%            8.3%            8.8%            8.8%
cells, synthesis / placed             41,486/45,259   the same        41,486/45,102   the same
cell area (um2) / wire (mm)           7,574 / 283.1   the same        7,556 / 290.2   the same
hold buffers                          362             362             84              84
core_clk insertion / skew SS (ps)     292.4 / 49.7    292.4 / 49.7    293.5 / 49.5    293.5 / 49.5
forwarded insertion SS (ps)           106.4           106.4           106.0           106.0
lane spread SS / FF (ps)              17.3 / 6.5      17.3 / 6.5      17.6 / 6.5      17.6 / 6.5
synchronizer MTBF, chip (years)       6.6e10          1.6e7           1.1e11          2.8e7
====================================  ==============  ==============  ==============  ==============

The worst setup paths at 1.1875 GHz (``worst_paths``, SS)::

  #   slack class                launch    data cells   wire   skew  start
  1    16.3 register to register   77.2   663.7    22    2.4  -45.3  g_xcorr[1].u_xcorr.e_qq[0]
  2    16.9 register to register   68.5   662.4    21    5.7  -51.9  g_rotator[2].u_rotator.live_sin[1]
  3    17.7 register to register   66.0   683.0    26    3.4  -44.8  u_cordic.iteration[3]
  4    17.9 crossing bound         97.3   414.0    11   12.0         g_lane[0].u_lane.storage[263]
  5    18.4 register to register  103.9   641.7    16    2.5  -48.7  g_xcorr[2].u_xcorr.b_bin[16]

  setup endpoints under 84.2 ps: 1235 (run 19: 1175)

Status snapshot review
----------------------

The status snapshot on a change of a lane's busy flag, which came after the review before layout,
was reviewed on its own (``doc/design_review.rst``, E-1 to E-12). No snapshot was lost, doubled
or torn. The interface description now bounds the 16-cycle status figure to states that last at
least 16 ``apb_clk`` cycles, outside a core reset and its hold-off (E-1, E-3), and says when
``STATUS`` shows a lane reset (E-2). The register file's unit bench gained a test ``busy`` and a
mutant target that removes the busy trigger, which the bench had missed (E-10).

Not run or not met
------------------

- DRC: 51 of the die's 374 windows were in no draw and were not checked (323, 86.4%, were, against
  80%).
- The scan order was judged on one layout after the clock-tree stage (298 to 70 hold buffers there)
  and kept; the other ideas of run 19 (SLVT leaf buffers under an LVT tree, a hold-aware leaf skew
  bound) were not tried, since the count is now well under its limit.
- No test patterns were generated for the release 2.2 netlist.
- The MTBF still takes the reset pins to change at most once a microsecond.
- Registers on free clocks were not gated further; both grades meet their power targets without it.
- R-10 (the channel's lane limits at the faster grade), E-1's RTL alternative (collecting busy
  rises in the core) and E-11 (a comment line of ``rtl/pnt_regs_status.sv``) stay open in
  ``doc/design_review.rst``. The review's own testbench of E-1 to E-12 is not kept in the
  repository.
