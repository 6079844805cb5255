Channel integration
===================

The channel places ``pnt`` as one hard block, four times per chip, between the band channelizers
on its west side and the synthesis stage that abuts its east edge. The block brings its own clock
trees, its power grid up to M9 and its scan chains. The channel supplies the six clocks and the
two resets at the pins, drives the APB port and scan, feeds the grid from bumps over the block,
and routes nothing across it on M1 to M7.

Lane start fix (releases 2.4 and 3.2)
-------------------------------------

Releases 2.4 and 3.2 are releases 2.2 and 3.0 with the lane start fix, made as an ECO on each
release's layout (runs 26 and 27). Before it, a lane whose forwarded clock started after the core
reset could leave its reset with its FIFO pointers apart. It then offered words that were never
written, and its latency, lock and error bits went wrong until the next lane or core reset. Such a
lane now stays busy until its clock has run and then comes up as after any reset, with the same
latency. Release 2.4 is signed off at 1.1875 GHz and 1.0625 GHz, and release 3.2 at 1.0625 GHz.
They replace releases 2.3 and 3.1 (runs 24 and 25), which had the same fix without its clock
gates; release 2.3 missed the power targets. What changes for the channel:

- Nothing at the pins. The outline and pins are those of releases 2.2 and 3.0. The netlist,
  timing views and GDS are new (``make eco_handoff``, and ``make eco_handoff PRODUCT=pnt_compact``).
- A forwarded clock may start at any time after power-up, and may stop and start again at any
  point of a lane's sequence.
- A lane with a running clock is idle 31 ``core_clk`` cycles after a core reset, against 15, which
  is still before the status snapshots resume 32 cycles after it.
- The netlist gains 44 registers, eleven a lane: two on each forwarded clock, in chains 0 to 3,
  which now hold 588 flops, and nine on ``core_clk``, 10,878 scan flops in all. It also gains
  eight clock gates, each with a clock buffer after it: one for each lane's start logic and one
  for each lane's reset sequencer. ``scan_en`` opens them for shift like every other gate. Test
  patterns must be generated from the release 2.4 or 3.2 netlist. ``ID`` is unchanged, so
  software cannot tell these releases from 2.2 and 3.0.
- Release 2.4 at 1.1875 GHz and 1.0625 GHz (run 26): setup +12.9 and +58.6 ps at SS, hold +1.5 ps
  at FF, static drop 1.03% and 0.93%, core_clk insertion 303.6 ps and skew 59.9 ps at SS (293.4
  and 49.5 ps before; the latest flops are now the sequencers', behind their gates), 10.505 and
  9.491 mW of standard cells, under the targets and under release 2.2's 10.539 and 9.520 mW.
  Release 3.2 (run 27): setup +13.8 ps, hold +0.3 ps, static drop 0.91%, core_clk insertion
  322.3 ps and skew 76.9 ps, 9.381 mW of standard cells (release 3.0: 9.40 mW).
- The LEF abstract of release 2.4 is byte for byte release 2.2's, which is release 2.1's (``make
  eco_handoff`` checks it against ``floorplan/lef_release.sha256``). Release 3.2's is byte for byte
  release 3.0's (``floorplan/lef_compact.sha256``). Both hand-offs passed every view check, and each
  check failed on its spoiled input.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is the release 2.2 function in the channel's compact slot, for the compact product at
1.0625 GHz only. It is a new layout of all layers (run 23) in a new outline, built from the same
RTL, constraints and scripts as release 2.2 with ``make PRODUCT=pnt_compact``, and signed off by
``signoff/pnt_compact.toml``. The register map, reset rules, port budgets, scan and clocks are
those of release 2.2 at 1.0625 GHz, and what the sections below say of them holds for the
derivative too. What differs for the channel:

- The outline is 151.902 by 197.370 um (29,981 um², 1.2993 high for 1 wide), with the core inset
  by 2.16 um as before.
- The 397 signal pins stand on the released edges in the released order, on the same layers and at
  the same 0.384 um pitch, placed from the new core's edges (``floorplan/pins_compact.txt``,
  ``make pin_check PRODUCT=pnt_compact``). Each forwarded clock is at the centre of its lane's run.
  Positions are pin centres in um from the south-west corner:

  ========  =========================================================================
  edge      positions
  ========  =========================================================================
  west      x = 0.042; lane 0 y = 177.612 to 164.556, lane 1 129.324 to 116.268, lane 2
            81.084 to 68.028, lane 3 32.796 to 19.740; ``fwd_clk0`` to ``fwd_clk3`` at
            y = 171.084, 122.796, 74.556 and 26.268
  east      x = 151.860; band 0 y = 177.420 to 164.748, band 1 129.132 to 116.460, band 2
            80.892 to 68.220, band 3 32.988 to 20.316, ``out_valid`` 19.932, ``out_sob``
            19.548
  north     y = 197.328; ``apb_clk`` x = 118.236 to ``apb_irq`` 149.724, which is the core's
            east edge, since the 83 pins run longer than the east strip is wide
  south     y = 0.042; ``scan_in[0]`` x = 4.140 to ``scan_out[15]`` 137.724, then
            ``apb_rst_n`` 146.364, ``core_rst_n`` 146.748, ``scan_en`` 147.132 and
            ``core_clk`` 148.764
  ========  =========================================================================

- The grid has the released layers, widths, pitches and offsets, so the M9 straps of ``VDD`` stand
  at x = 10.36 + 50k um and those of ``VSS`` at 32.16 + 50k um as before. The static drop of
  0.91% at SS (run 23) assumes the chip's bumps on the released block's 50 um grid at the same
  offsets from the block's origin, which puts 12 ``VDD`` and 9 ``VSS`` bumps on the die
  (``signoff/pnt_compact_bumps.toml``). The compact product's bump map is not known to the
  project. At another offset of the grid as few as six bumps of one net can fall wholly on the die,
  with up to about twice the drop (the plan, Compact derivative). The channel must give its bump
  map over the block, and the drop is then checked again on it.
- The reset pins need only the three-cycle low time of the interface description. The derivative
  runs at 1.0625 GHz alone, and its own MTBF (below) is well above 1e5 years.
- Hand-off views come from ``make handoff PRODUCT=pnt_compact`` in ``build/pnt_compact/handoff``,
  with modes func and shift only. The LEF abstract is new, and its SHA-256 is recorded in
  ``floorplan/lef_compact.sha256``, against which later derivative releases are checked.
- The netlist and scan chains are new: 10,834 scan flops in the released 16 chains, ordered by
  clock arrival. Test patterns must be generated from the release 3.0 netlist.

Figures of run 23 at 1.0625 GHz, from its sign-off and the project's own checks:

=====================================  ==========================================
figure                                 run 23
=====================================  ==========================================
setup at SS / hold at FF, func         +18.2 / +0.9 ps
core_clk insertion / skew at SS        321.8 / 76.8 ps (limits 350 / 80)
forwarded insertion at SS / FF         105.6 / 67.5 ps (limit 120)
lane spread at SS / FF                 17.8 / 7.0 ps (limit 50)
standard cells / SRAMs at SS           9.40 / 35.20 mW
static IR drop at SS, worst rail       0.91%, on the assumed bumps
synchronizer MTBF, four trackers       1.0e12 years at SS and 100 °C
latency, FIFO side / lane pins         256 / 262 cycles, every band
=====================================  ==========================================

The lane-pin latency is counted for each lane from its own bin 511, with the lanes up to 2 cycles
apart. The insertion is the arrival at the register clock pins from the block's clock pin, as in the
Clocks section below. The core_clk skew is within 3.2 ps of its limit, and the sign-off's
latency figure, with its own reference, is 267.0 ps. The channel's clock plan should take the
insertion from the hand-off manifest of the derivative's views.

Release 2.2
-----------

Release 2.2 is a new layout of all layers: every cell is placed and every net routed again, in the
outline and at the pins of release 2.1, and one layout is signed off at both grades, 1.0625 GHz and
1.1875 GHz. What changes for the channel:

- Nothing at the pins. The outline and the 399 pins equal the released table
  (``floorplan/pins_release.txt``, ``make pin_check``), and the hand-off LEF abstract is byte for byte that of release 2.1, which is release 2.0's (``make handoff`` checks it against ``floorplan/lef_release.sha256``). The timing views, netlist and GDS are new.
- The power-up order of the resets is free. Both resets are asserted together at power-up, with
  ``apb_rst_n`` falling at least three ``core_clk`` cycles before ``core_rst_n`` is released, and
  either may then be released first. Where the two overlap, the core stays in reset up to and
  including the third ``core_clk`` edge after ``apb_rst_n`` rises (:doc:`interface`, Overlapping
  resets). Release 2.1's rule that ``core_rst_n`` be released no earlier than ``apb_rst_n`` is
  lifted. Later in operation either reset can be asserted alone, as before.
- ``COMMIT`` bit 0 and ``STATUS`` bit 8 read 1 without a gap from the core's request for the
  automatic commit until it lands, and a lane's busy flag reaches ``STATUS`` within 16
  ``apb_clk`` cycles.
- Power at SS in the sustained workload (run 20): 9.52 mW of standard cells at 1.0625 GHz and
  10.54 mW at 1.1875 GHz (release 2.1: 10.16 and 11.23 mW), from threshold recovery of cells with
  slack, LVT clock-tree buffers and the rotators' removed operand pair. The SRAMs' figures are
  unchanged. Static drop at SS is 0.93% at 1.0625 GHz and 1.03% at 1.1875 GHz on the worse rail from the same bumps as before.
- Synchronizer MTBF: every synchronizer flop is LVT, and the four trackers of one chip reach
  1.1e11 years at 1.0625 GHz and 2.8e7 years at 1.1875 GHz at SS and 100 °C (run 20), against the
  plan's 1e5 years (the plan, Synchronizer MTBF), with each reset pin changing at most once a
  microsecond. The reset synchronizers set these figures, so the channel must keep successive edges
  of each reset pin at least 3.62 ns apart at 1.1875 GHz, low and high times alike, which still
  gives 1e5 years (:doc:`interface`, Resets). At 1.0625 GHz the three-cycle low time is enough.
- The netlist, the scan chains and the register counts change: 10,834 scan flops in 16 chains of
  586 (chains 0 to 3), 748 (chain 4) and 703 or 704 flops (chains 5 to 15). Each chain is ordered
  by clock arrival after the clock tree, so the order of the flops in a chain is new. Test patterns
  must be generated from the release 2.2 netlist. ``ID`` is unchanged.
- The spare cells are placed with the design as before: 65 clusters of 10 cells, 1.04% of the cell
  area, every sampled site within 19.2 um of one.

Release 2.1
-----------

Release 2.1 is a metal-only ECO of the release 2.0 layout: every cell, fill included, stays where
it is, and only wires and vias change. Ten spare cells of two clusters take the fix of a fault in
the configuration commit (:doc:`design_review`, R-3), and 24 nets are routed again. It is signed
off at both grades, 1.0625 GHz and 1.1875 GHz. What changes for the channel:

- Nothing at the pins. The outline, the pins and the LEF abstract are byte for byte those of
  release 2.0 (``make handoff`` checks the LEF against its SHA-256 in
  ``floorplan/lef_release.sha256``), and the timing views differ only by the new wires.
- After a core reset, a commit that was still pending is acknowledged and dropped, and the
  automatic commit follows with the register contents, so the core never runs settings older
  than those the registers held at the end of the reset. ``COMMIT`` reads 0 within 16
  ``apb_clk`` cycles of the end of the reset. The outcome for every order of events is in
  :doc:`interface` (Core reset and commit).
- At power-up, ``core_rst_n`` must be released no earlier than ``apb_rst_n`` (:doc:`interface`,
  Core reset and commit). A core released first can take a commit that the APB side starts from
  its power-up contents. Release 2.2 lifts this rule.
- Scan chains, lengths and order are those of release 2.0. After a core reset two registers of
  the commit logic hold 1 instead of 0, and the logic in front of four flops changes, so test
  patterns must be generated again from the release 2.1 netlist.

Release 2.0
-----------

Release 2.0 is one new layout of the block that is signed off at two speed grades: 1.0625 GHz, and
1.1875 GHz for the channel's faster product, where ``core_clk`` and the four forwarded clocks run
at 842.1 ps. ``apb_clk`` stays at 125 MHz and scan shift at 100 MHz. The outline and every pin
are those of release 1.2: the layout's pins equal the table written from the release 1.2 layout
(``floorplan/pins_release.txt``, ``make pin_check``), so the block drops into the same place. What
changes for the channel:

- Port timing at 1.1875 GHz: the lane inputs are valid from 200 ps before to 200 ps after each
  forwarded edge at the pins, as before, so the input delay runs from 200 to 642.1 ps; the east
  outputs keep their 450 ps output delay and APB its 3.6 ns. The hand-off writes Liberty views
  and SDC of three modes, ``func`` (1.0625 GHz), ``fast_func`` (1.1875 GHz) and ``shift``, at SS,
  TT and FF. The two func views differ only in what the period changes.
- Latency stays 256 cycles from the FIFO read side (262 from the lane pins, as counted below), which is 215.6 ns at
  1.1875 GHz. Throughput is one bin per cycle per band at either grade.
- Power and drop at 1.1875 GHz (run 17): 11.23 mW of standard cells and 39.21 mW in the SRAMs
  (their stated power scaled by 19/17, 3.92 and 0.45 mW a macro), 50.44 mW in all; static drop at
  SS 1.25% on the worse rail from the same bumps as before. The channel's grid and bumps need no
  change.
- The RTL gains one rotator stage (``ROTATOR_LATENCY`` 3), so the netlist, the scan chains and the
  register counts differ from release 1.2: 10,899 scan flops in 16 chains of 586 (chains 0 to 3),
  748 (chain 4) and 709 or 710 flops (chains 5 to 15). Test patterns must be generated from the
  release 2.0 netlist. ``ID`` is unchanged.
- The hand-off LEF abstract of release 2.0 is byte for byte that of release 1.2 (run 17).
- The spare cells are placed with the design: 65 clusters of 10 cells, every site within 20 um of
  one (the plan, changes after tape-out).
- In release 2.0 a core reset against a pending commit re-runs the old commit (fixed in release
  2.1), and the lane limits agreed at 1.0625 GHz (6 cycles of start skew, starvation after 12 cycles)
  are to be confirmed for the faster grade (:doc:`design_review`, R-3 and R-10).

The release 1.1 text below holds for release 2.0 where no figure of run 17 is given, at either
grade, since only the clock period differs between them.

The ports and registers are described in :doc:`interface`, and the block's own floorplan and
clocking in the plan. Figures below are from the final layout of run 15, which is release 1.1
(commit 3f92d32), and from that run's sign-off unless another source is named. Release 1.1 made
the block smaller, 168.264 by 218.700 um against 170.748 by 221.940 um in release 1.0 (run 12,
commit be134ee), and every pin moved with its edge. An abstract, pin list or floorplan taken from
release 1.0 therefore no longer fits, and the channel must take the release 1.1 abstract.

Outline and pins
----------------

The outline is a rectangle of 168.264 by 218.700 um (1.30 high for 1 wide). Every signal pin is a
shape 24 nm wide and 84 nm deep that touches its edge, on M4 on the west and east edges and on M5
on the north and south edges, with neighbouring pins 0.384 um apart. Positions are pin centres in
um from the south-west corner, taken from the final DEF. The floorplan places the pins from the
core's edges, so they move whenever the outline does. From release 1.0 to 1.1 they moved by up to
2.8 um along their edge.

.. list-table::
   :header-rows: 1
   :widths: 8 7 55 30

   * - edge
     - layer
     - pins, in order
     - position (um)
   * - west
     - M4
     - lane 0 at the north end to lane 3 at the south end. Each lane runs north to south
       ``rx{b}_data[31:16]``, ``rx{b}_valid``, ``fwd_clk{b}``, ``rx{b}_sob``,
       ``rx{b}_data[15:0]``, so the forwarded clock is in the middle of its lane.
     - y = 196.284 to 183.228 (lane 0), 142.668 to 129.612 (lane 1), 89.100 to 76.044
       (lane 2) and 35.484 to 22.428 (lane 3)
   * - east
     - M4
     - ``out0_data[33:0]`` to ``out3_data[33:0]`` north to south, each band level with its lane
       on the west edge, then ``out_valid`` and ``out_sob`` at the south end
     - y = 196.092 to 183.420 (band 0), 142.476 to 129.804 (band 1), 88.908 to 76.236
       (band 2), 35.676 to 23.004 (band 3), ``out_valid`` 22.620 and ``out_sob`` 22.236
   * - north
     - M5
     - west to east ``apb_clk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``
     - x = 131.868 (``apb_clk``) to 163.356 (``apb_irq``)
   * - south
     - M5
     - ``scan_in[b]`` and ``scan_out[b]`` in pairs from the west end, chain 0 first, then
       ``apb_rst_n``, ``core_rst_n``, ``scan_en`` and ``core_clk`` at the south-east corner
     - x = 4.140 (``scan_in[0]``) to 154.092 (``scan_out[15]``), then 162.732, 163.116,
       163.500 and 165.084

The lanes are 53.6 um apart. The ``scan_in`` pin of chain b sits at x = 4.140 + 9.674 b um,
rounded up to the next 48 nm step of the pin grid (at most 0.044 um further east), and its
``scan_out`` pin 4.800 or 4.848 um further east. The north pins sit on the edge at
y = 218.658 um, the south pins at y = 0.042 um, the west pins at x = 0.042 um and the east pins
at x = 168.222 um.

Clocks
------

All six clocks are asynchronous to each other. In mode func they run at the periods below, and in
mode shift every clock runs at 10 ns with ``scan_en`` at 1.

=============================  =========  ============  ========================================
clock                          period     enters        pin centre (um)
=============================  =========  ============  ========================================
``core_clk``                   941.18 ps  south, M5     x = 165.084, at the south-east corner
``fwd_clk0`` to ``fwd_clk3``   941.18 ps  west, M4      y = 189.756, 136.140, 82.572 and 28.956
``apb_clk``                    8 ns       north, M5     x = 131.868
=============================  =========  ============  ========================================

``core_clk`` drives a placed trunk from its pin: a root buffer beside the pin, a hub at the east
end of the central channel and three branch buffers, below which one balanced tree reaches every
register and clock gate. Each SRAM clock pin is driven by its own clock gate (``ICGx8DC``), which
in release 1.1 takes the place of the buffer that each macro had. The gate is fed from the tree
net that brings the macro pin about 50 ps ahead of the registers at the macro's pins. Each
forwarded clock drives one ``BUFx12f`` at its pin. On that buffer's net hang two gate drivers
(``BUFx16f``), one for each half of the lane's 16 FIFO word gates, and each gate (``ICGx8DC``)
drives the 33 registers of its word directly, without a tree below it. The lane's free registers
(capture column, write pointer, dropping flag and read-pointer synchronizer) have a small tree of
their own on the same net, and its root is delayed by one buffer (lane 1) or two (lanes 0, 2 and
3) so that they meet the words.

The insertion below is the arrival at the clock pins of the registers and SRAMs, from the clock
pin of the block, without derates. The first columns are from the project's clock report
(``make clock_report``) on the run 15 layout with the sign-off run's extracted parasitics, with
the constraints' ``BUFx2_ASAP7_75t_R`` driving the clock pin. The last columns are the ranges that
the hand-off manifest gives for the timing views, which are written at zero slew on the clock pin
and without that driver. They come out 12 to 16 ps earlier at SS and 6 to 8 ps earlier at FF. The
clock report does not cover ``apb_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - clock
     - SS, clock report (ps)
     - FF, clock report (ps)
     - SS, views (ps)
     - FF, views (ps)
     - limit at SS
   * - ``core_clk``
     - 191.9 to 280.6
     - 132.3 to 182.9
     - 176.8 to 264.7
     - 124.5 to 175.1
     - 350 ps, skew 80 ps
   * - ``fwd_clk0``
     - 79.9 to 102.8
     - 49.5 to 67.1
     - 67.5 to 88.2
     - 43.5 to 60.1
     - 120 ps
   * - ``fwd_clk1``
     - 78.0 to 100.2
     - 48.9 to 64.8
     - 65.9 to 85.7
     - 43.0 to 57.9
     - 120 ps
   * - ``fwd_clk2``
     - 79.1 to 101.2
     - 49.5 to 65.6
     - 67.2 to 87.2
     - 43.7 to 58.9
     - 120 ps
   * - ``fwd_clk3``
     - 78.0 to 97.0
     - 49.0 to 61.9
     - 66.0 to 82.8
     - 43.2 to 55.2
     - 120 ps
   * - ``apb_clk``
     - not measured
     - not measured
     - 100.5 to 110.3
     - 66.9 to 74.1
     - none

The earliest ``core_clk`` sinks are SRAM clock pins, which are tapped about 50 ps ahead of their
registers on purpose (see the record of worst paths, ``runs/worst-paths.rst``). Over the
flip-flops alone ``core_clk`` arrives from 228.8 to 280.6 ps at SS and from 150.2 to 182.9 ps at
FF, a skew of 51.8 and 32.6 ps. The skew limit is judged over the flip-flops, because over every
sink the early SRAM pins make it 88.6 and 50.6 ps. The mean flip-flop arrival is 258.9 ps at SS
and 169.9 ps at FF, and the channel should clock the registers of the synthesis stage that face
the east pins with about that insertion, because the output budget counts from it. The SRAM clock
pins lead the mean flip-flop arrival by 32.9 to 56.7 ps at SS and by 17.0 to 31.1 ps at FF. On
the forwarded clocks the FIFO words behind their gates are both the earliest and the latest
sinks.

Each lane's data is captured on its forwarded clock. The data-to-clock spread at the capture
registers, the second of the hand-off reports, is from ``make lane_spread`` on the same layout
and parasitics:

====  ============  ============  =======
lane  SS (ps)       FF (ps)       limit
====  ============  ============  =======
0     13.0          5.2           50 ps
1     11.9          5.2           50 ps
2     12.6          4.5           50 ps
3     14.8          5.9           50 ps
====  ============  ============  =======

For data that changes at the pins together with the forwarded edge, the data reaches the capture
registers 52.4 to 70.1 ps ahead of their clock at SS.

Release 1.1 gates the clock of every register group that loads in fewer than half of the cycles of
a block, and the clock pin of every SRAM, with 185 clock gates in all. The gates changed nothing at
the ports: the port list, the modes, the budgets and the clocks that the channel supplies are those
of release 1.0, and every enable is formed inside the block from registers of the gate's own clock.
A group with a synchronous reset has that reset in its gate's enable, so a reset acts as before
while its clock runs. In mode shift ``scan_en`` at 1 opens every gate through its test enable, so
every scan flop sees every shift edge. An SRAM clock pin sees an edge only in a cycle that reads or
writes the macro, in the sustained workload one cycle in four for a 256x128 and one in eight for a
32x46. A power analysis of the chip should therefore take the block's activity from simulation,
because clocking every macro at the full rate would count about 33 mW of SRAM Liberty power in
place of 6.0 mW.

Port budgets
------------

Clock uncertainty is 28 ps for setup and 8 ps for hold on every clock. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF, or 10 fF on the APB outputs. The lane
inputs in mode func are timed against the forwarded clock at its pin, as the channelizer launches
them. Every other budget but the reset bound counts from the mean arrival of its clock at the
block's registers.

.. list-table::
   :header-rows: 1
   :widths: 24 13 33 30

   * - ports
     - clock
     - mode func
     - mode shift
   * - ``rx{b}_data``, ``rx{b}_valid``, ``rx{b}_sob``
     - ``fwd_clk{b}``
     - valid from 200 ps before to 200 ps after each rising edge at the pins (input delay 200 to
       741.18 ps, 200 to 642.1 ps at 1.1875 GHz)
     - input delay 200 to 741.18 ps, counted from the mean arrival at the lane's registers
   * - ``out{b}_data``, ``out_valid``, ``out_sob``
     - ``core_clk``
     - output delay 0 to 450 ps
     - output delay 0 to 450 ps
   * - APB inputs
     - ``apb_clk``
     - input delay 0 to 3.6 ns
     - input delay 0 to 3.6 ns
   * - APB outputs
     - ``apb_clk``
     - output delay 0 to 3.6 ns
     - output delay 0 to 3.6 ns
   * - ``scan_in[b]``
     - chain's clock
     - input delay 0 to 100 ps
     - input delay 5 ns, so the tester drives it at mid-cycle
   * - ``scan_out[b]``
     - chain's clock
     - not timed
     - output delay 0 to 2 ns, so the tester strobes it 2 ns ahead of the next edge
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - at most 941.18 ps from the pin to the first synchronizer stage, no hold check
     - as in mode func
   * - ``scan_en``
     - static
     - 0
     - 1

The budgets that the Fersmite-PNT requirements leave open (the scan ports in both modes and the
functional ports in mode shift) are set in the sign-off configuration and in
``constraints/pnt_shift.sdc``. In mode shift the functional ports keep their func delays against
a 10 ns period.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside by a two-flop
synchronizer on the clock they reset. Every register of the block resets synchronously, so a
reset acts only while its clock runs. An assertion takes effect two or three cycles after the pin
falls, and a reset must be held low for at least three cycles of its clock. At 1.1875 GHz the
channel must also keep successive edges of each reset pin at least 3.62 ns apart, for the
synchronizer MTBF (:doc:`interface`, Resets).

=================  ===========================================================================
reset              at the ports while it acts
=================  ===========================================================================
``core_rst_n``     ``out_valid``, ``out_sob`` and every ``out{b}_data`` are 0, and the lane
                   inputs are ignored. The APB port keeps working.
``apb_rst_n``      ``apb_pready`` is 0 until one ``apb_clk`` cycle after the reset ends, and
                   ``apb_prdata`` and ``apb_irq`` are 0. The outputs keep running on the
                   committed settings.
=================  ===========================================================================

At power-up both resets are asserted together, with ``core_clk`` and ``apb_clk`` running. A
forwarded clock may start later. The core reset resets each lane's write side through the lane's
forwarded clock, so a lane whose clock has not started stays busy and sets its lane reset
timeout bit 1024 ``core_clk`` cycles after the wait began, which after a core reset is the end of
the reset. When its clock starts, the lane's sequence completes by itself, and the lane then works
as after any reset, with the same latency. The testbench
holds both resets low for 48 ``core_clk`` cycles, releases ``apb_rst_n`` and then ``core_rst_n``
at the next ``core_clk`` edge. From release 2.2 the order of release is free: the unit bench
``tests/unit/reset_order`` releases the core reset first, after 3 cycles, and the APB reset 3 to 8
``apb_clk`` cycles later, from every start state of the flops that the APB reset reaches. After
the core reset ends, the core takes the register contents through an automatic commit within 12
``apb_clk`` cycles and then hunts for lock. Lock came at most 648 cycles after the release in the
lane tests. Later, either reset can be asserted alone, and each acts on its own domain only,
except that a core reset that overlaps an APB reset lasts until the APB reset pin is released. A
lane can also be held in reset through ``LANE_RESET``. The full behaviour of each reset is in the
resets section of :doc:`interface`.

Scan
----

The block has full scan with 16 chains and 10,834 scan flops in release 2.2 (10,697 in release
1.2). A chain never leaves its clock domain, so there are no lockup latches. The chains are
stitched by location at placement and ordered again by clock arrival in the clock-tree stage, which
writes the chain list (``scan_chains.txt`` in that stage's folder). The order of the flops in a
chain is therefore new in release 2.2; the chains' clocks, lengths and ports are as before.

==========  ================  ============  ==================================================
chains      clock             length        contents
==========  ================  ============  ==================================================
0 to 3      ``fwd_clk0`` to   586 each      capture column, FIFO storage and write side of
            ``fwd_clk3``                    lanes 0 to 3
4           ``apb_clk``       748           APB side of the register file
5 to 15     ``core_clk``      703 or 704    every ``core_clk`` register, the lanes' read
                                            sides included (7,742 flops; chains 5 and 10
                                            have 703)
==========  ================  ============  ==================================================

Chain b runs from ``scan_in[b]`` to ``scan_out[b]``. Every stage takes its scan input from the
previous flop's inverted output, so the data is inverted at each stage, and the patterns must be
generated from the stitched netlist (``pnt.v``). Shift is entered by setting ``scan_en`` to 1,
which selects the scan inputs and opens every clock gate through its test enable. All six clocks
then run at 100 MHz (10 ns), and the longest chain takes 748 shift cycles. ``scan_en`` is static
and is not timed as a signal. A capture with ``scan_en`` at 0 is covered by the timing of mode
func, which is the only other mode the block is timed in. The project's shift simulation of the
run 16 netlist passed through all 16 chains with every bit matched.

Power grid and bumps
--------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid, from ``flow/pdn.tcl``, is made of these
layers:

=========  ==================  ============  ============  =======================================
layer      direction           width (um)    pitch (um)    notes
=========  ==================  ============  ============  =======================================
M1, M2     east to west        0.018         0.54          rails on the cell rows
M5         north to south      0.12          5.4
M6         east to west        0.288         5.4
M7         north to south      0.544         10.8
M8         east to west        2.0           8.333         25 ``VDD`` and 26 ``VSS`` straps, VSS and
                                                           VDD of a pair 3.2 um apart centre to
                                                           centre
M9         north to south      2.0           8.333         19 ``VDD`` and 20 ``VSS`` straps over the
                                                           whole height
=========  ==================  ============  ============  =======================================

The 256x128 macros get M5 straps of 0.12 um on a 2.7 um pitch across their M4 supply bars. Each
32x46 store has a stack of its own over it: M5 straps of 0.408 um, and M6 and M7 straps of
0.544 um, all on a 2.7 um pitch, joined to M8. The ``VDD`` straps on M9 are centred at x = 10.360
+ 8.333 k um (k = 0 to 18) and the ``VSS`` straps at x = 7.160 + 8.333 k um (k = 0 to 19), from
y = 2.151 to 216.549 um. The M8 straps of ``VDD`` are centred at y = 10.360 + 8.333 k um
(k = 0 to 24) and those of ``VSS`` at y = 7.160 + 8.333 k um (k = 0 to 25). The smaller outline
of release 1.1 lost the top ``VDD`` strap on M8 and shortened the M9 straps by 3.24 um. Every M8
and M9 strap is a supply pin of the abstract.

The channel must feed the block from bumps on the M9 straps, on a 50 um pitch for each rail, with
the two rails offset by half a pitch. The static drop was judged with the bumps at these
positions, each a 16 um pad over one strap, taken as five points 4 um apart along it. The
``VSS`` columns lie on the ``VSS`` strap nearest the half-pitch point, 3.2 um west of it:

======  ==================================  ========================
rail    strap centres (x, um)               bump centres (y, um)
======  ==================================  ========================
VDD     10.36, 60.36, 110.36, 160.36        30, 80, 130, 180
VSS     32.16, 82.16, 132.16                55, 105, 155, 205
======  ==================================  ========================

The static drop at SS is 6.1 mV (0.97%) on ``VDD`` and 7.5 mV (1.19%) on ``VSS``, against the
specification's limit of 2% on each rail. It is counted from the bumps at the power of the
sign-off run, 44.6 mW at SS from the workload:

=========================================  ==================================================
part                                       power at SS
=========================================  ==================================================
standard cells                             9.35 mW
eight 256x128, by the kit's Liberty        0.61 mW each (0.48 mW internal, 0.13 mW leakage),
                                           4.89 mW in all
three 32x46, by the kit's Liberty          0.37 mW each (0.24 mW internal, 0.13 mW leakage),
                                           1.12 mW in all
stated macro power, added                  3.5 mW per 256x128 and 0.4 mW per 32x46, 29.2 mW
                                           in all
total                                      44.6 mW, of which 35.2 mW in the SRAMs
=========================================  ==================================================

The sign-off adds the stated power of each macro to the power that the kit's SRAM Liberty gives
it, so each 256x128 is counted at 4.11 mW and each 32x46 at 0.77 mW. The Liberty figures are
from the sign-off run's power report of every instance, and they fell from 32.9 mW in release 1.0
because each macro is now clocked only on its accesses. The drop is judged with both parts, so it
is higher than with the stated figures alone. Both parts rest on a typical-only model, so the
drop is an estimate. The worst points are clock tree buffers, at (65.2, 196.3) on ``VDD`` and at
(109.7, 26.5) on ``VSS``.

In a hierarchy the IR-drop limit is shared between the levels, because their drops add. The 0.97%
and 1.19% are the block's own drop from its bumps, so the chip must add the drop in the package,
the bumps and whatever feeds them, and keep the sum within the chip's limit.

Keep-outs
---------

The abstract blocks M1 to M7 over the whole outline, because the block's cells and signal routing
use all of them. M8 and M9 carry only the grid, and every strap on them is a supply pin, so the
abstract has no blockage there. The channel routes nothing on M1 to M7 over the block and may
connect its own grid to the block's M8 and M9 straps. Between the strap pairs the abstract leaves
3.13 um of M8 and M9 open in every 8.333 um. The block's own checks saw nothing there but its
grid, so any channel wire in those gaps is left to the chip's DRC and extraction. Rows stop
2.16 um inside every edge, and that margin holds only the wires to the pins, so no keep-out is
needed outside the outline. The east output pins face the synthesis stage directly, and its input
registers should sit close to them.

SRAM views and estimates
------------------------

The kit's SRAM macros (``fakeram_256x128`` and ``fakeram_32x46``) have a typical view only. Their
timing is read from it at every corner with a 10% derate, twice that of the cells. Their power is
the Liberty's plus the stated macro power, as above. Slack on paths into and out of the macros,
the SRAM clock pin leads, the power and the static drop are therefore estimates. Every SRAM input
and output is registered, so no arc of the timing views passes through a macro. The GDS holds the
SRAMs as empty instances of their abstracts.

Hand-off views
--------------

``make handoff`` writes the views from the final layout into ``build/pnt/handoff/`` after
``make gds``, and then runs ``make handoff-check`` on them. The folder's ``manifest.txt`` gives
the sha256 of every file, the commit that wrote them (and whether the tree held uncommitted
changes), the layout they came from, the clock insertion of each view and the result of every
check below. The whole target took about three minutes in run 15, on a shared machine. The
manifest of run 15 names commit 3f92d32, and the eight changed files that it lists are the run's
own untracked logs and timings.

=======================  ====================================================================
file                     contents
=======================  ====================================================================
``pnt.gds``              the final layout as streamed for sign-off, with the kit's cell
                         layouts merged and the SRAMs as empty instances of their abstracts
``pnt.v``                netlist of the final layout, without fillers and taps
``pnt_pg.v``             the same netlist with the ``VDD`` and ``VSS`` connections
``pnt.lef``              abstract: outline, signal pins, the M8 and M9 grid straps as supply
                         pins, and M1 to M7 blocked over the whole outline
``pnt_func_SS.lib``      timing view of mode func at SS (0.63 V, 100 C), and likewise
                         ``pnt_func_TT.lib`` and ``pnt_func_FF.lib``
``pnt_shift_SS.lib``     timing view of mode shift at SS, and likewise at TT and FF
``pnt_SS.spef``          parasitics of the final layout, and the same for FF in ``pnt_FF.spef``
``pnt_func.sdc``         constraints of mode func as the block is timed, and ``pnt_shift.sdc``
``lane_spread.txt``      data-to-clock spread at the capture registers of each lane, SS and FF
``latency.txt``          latency of the corrected bands as measured in the testbench
``manifest.txt``         hashes, commit and check results
=======================  ====================================================================

The parasitics are our own extraction with the kit's extraction rules. ASAP7 has one set of rules
for every corner, so the two SPEF files are the same and the corners differ only in their cell
libraries. Scan stitching can leave the old tie net of a scan output behind under the port's
name. Such a net is renamed ``unused_scan_out_*`` before the netlist and the SPEF are written, so
that no net of either file shares a port's name. The run 15 layout had none.

The abstract gives every M8 and M9 strap of the grid as a shape of ``VDD`` or ``VSS``, so the
channel can meet the grid from its bumps on M9 and from its own straps on M8. Nothing but the grid
uses M8 and M9, so they carry no blockage.

The project's constraints take the port budgets from the mean clock arrival at the registers
through a helper of the sign-off command. The hand-off SDC files are written from the final
layout with that reference resolved to one register clock pin per clock, so they read without the
helper, but only together with ``pnt.v``.

Each Liberty view is written in a session that holds one corner only, from the mode's own SDC
with the ``set_driving_cell`` lines taken out. The mode shift view comes from the shift
constraints, with ``scan_en`` at 1 and every clock at 10 ns.

The latency report comes from the RTL workload run with probes on the FIFO read sides
(``tests/unit/latency``), which gives both references for every band and block. In run 15 it gave
256 cycles from the FIFO read side, which is the limit's reference, against 288. From the lane
pins it gave at most 262 cycles, counted for each lane from its own bin 511 with the lanes up to 2
cycles apart. Counted from the capture of bin 511 on the latest lane, as the interface description
does, the latency is 259 to 261 cycles over the legal skew. Another report can take its place:
``make handoff HANDOFF_LATENCY_REPORT=FILE`` copies that file in as ``latency.txt``.

View checks
~~~~~~~~~~~

Every check reads a view back with an open tool, and each also runs once on a spoiled copy of its
input, on which it must fail. A check that stops without its result line counts as failed, and
a spoiled input that does not fail fails the target. None of them repeats a check of the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - view
     - read by
     - must hold
     - spoiled input
   * - ``pnt.gds``
     - KLayout
     - every placed component of the final DEF is a cell instance of the same master, orientation
       and position in the GDS, and no other cell is placed there
     - a copy of the DEF with one cell moved 54 nm east
   * - ``pnt.lef``
     - Python
     - the size is the DEF's outline, the pin names are the DEF's, each signal pin sits on the
       same edge and layer as in the DEF and in the table of pins above, M1 to M7 are blocked over
       the outline and nothing else, and the supply pins are on M8 and M9 with the DEF's M9 straps
     - ``fwd_clk0`` and ``out0_data[0]`` swapped
   * - the six Liberty views
     - OpenSTA
     - the setup and hold slack at every signal port, with the view as one cell, is within 3 ps
       (optimistic) and 10 ps (pessimistic) of the flat block's, and a port is timed in both or
       in neither
     - the func FF view taken for SS
   * - ``pnt_func.sdc``, ``pnt_shift.sdc``
     - OpenSTA
     - read with ``pnt.v`` and ``pnt_SS.spef``, without a warning or error, and without sourcing
       any file
     - a reference pin written with a module path (``u_regs/``)
   * - ``lane_spread.txt``, ``latency.txt``
     - tclsh
     - four lanes at each of SS and FF, each spread at most 50 ps, and every latency figure at
       most 288 cycles
     - one lane at 50.1 ps, and a latency of 289 cycles

The flat block is timed by the layout tool on the final database with its extracted parasitics, in
the same session that writes the view, and with the same plain port delays as the view. The
tolerance is lopsided because one arc of a view stands for the paths to many registers and takes
the worst of them, so a view can be a little pessimistic, while an optimistic view would hide a
miss at the top. The 3 ps allow for rounding in the view's tables. On the run 15 layout the
views were at most 0.01 ps optimistic and at most 5.6 ps pessimistic (hold of ``apb_psel`` at SS)
in both modes, on 388 ports. The FF view read for SS is up to 520 ps optimistic.

Three ports are left out of that comparison. ``scan_en`` is held by case analysis in both modes.
The reset pins are bounded with ``set_max_delay -ignore_clock_latency``, which a view can only
give as a setup arc that counts the clock tree inside the block, so their arcs are optimistic by
that insertion (98 ps on ``apb_rst_n`` and 215 ps on ``core_rst_n`` at SS, the early arrival at
each reset synchronizer's first stage). The channel must keep its own bound of one core cycle
from its reset source to these pins.

OpenSTA times some of the kit's cells with several conditional arcs (``AO32x1``, for one) up to
14 ps slower than the layout tool does. Timed flat in OpenSTA from ``pnt.v`` and ``pnt_SS.spef``
of run 15, the APB inputs therefore show up to 12 ps more setup slack and 6 ps more hold slack
than the func SS view gives them, which is on the safe side for the channel. Every other port is
within 0.5 ps of the view.

Checks left to the chip
-----------------------

The block was signed off on its own (run 15), from its pins inward. These checks rest with the
chip:

* Static IR drop with the chip's own bumps and package. The block's figure holds only for bumps
  at the positions above, and its 0.97% and 1.19% add to the chip's own drop, which must fit in
  what is left of the chip's limit. Only static drop was judged, and current density was not
  judged because the kit gives no limits.
* The reset pins. The channel must bound ``core_rst_n`` and ``apb_rst_n`` to one core cycle from
  their source to the pins, because the views give these arcs optimistic by the block's insertion
  (see the hand-off views above).
* Derates on the instance. The views' clock-to-output arcs are nominal, so the channel must apply
  the same derates to ``pnt`` as to its own cells (0.95 early, 1.05 late).
* The false path to ``scan_out`` in mode func. The views keep clock-to-output arcs on
  ``scan_out``, so the channel sets this exception itself.
* The lane window at the channelizer side. The block was checked with every lane's data valid
  from 200 ps before to 200 ps after the rising forwarded edge at its pins. The channelizer's
  launch and the skew between each lane's data and forwarded clock wires in the channel must fit
  in that window. The four channelizers must also start their blocks within 6 cycles of each
  other at the pins. Every bin must reach the pins within 6 cycles of the same bin on the other
  lanes, so a gap on one lane may last at most 6 cycles less the skew. A longer one can overflow a
  FIFO, which is a lane error.
* The ``core_clk`` insertion seen from the chip. The block's 303.6 ps at SS (run 26) is counted from its
  corner pin, and the spine's delay to that pin adds to it when the four channels are matched.
* Drivers and loads. The block was timed with a ``BUFx2_ASAP7_75t_R`` on every input and with
  4 fF (10 fF on the APB outputs) on every output, and the chip must time the real ones with the
  views.
* DRC over the whole block in the chip's run. The block's deck runs on 75 of the die's 374
  windows a draw. On release 2.4, nine draws of the ECO layout and the draws of run 20 in the
  windows that the ECO left unchanged cover 317 of them (84.8%) with no marker. The 57 others have
  not been checked: 12 that the ECO changed and no draw picked, and 45 that it left unchanged and
  no draw of either layout picked. On release 3.2, twelve draws and those of run 23 cover 258 of
  the 320 windows (80.6%), and 62 (27 changed, 35 unchanged) have not been checked. The maps are
  in ``runs/drc-windows-2.4-eco.txt`` and ``runs/drc-windows-3.2-eco.txt``.
* Antennas. The sign-off's antenna check had nothing to judge in run 20, so there is no antenna
  result for the block, and the chip's antenna check must cover the block and the wires to its
  pins.
* LVS and the merged GDS. The GDS holds the SRAMs as empty instances, so the chip must merge the
  kit's macro layouts before its own DRC and LVS.
* Paths through the SRAMs and their power, which remain estimates until a characterized view of
  the macros is available.

Rebuilding the views
--------------------

The views need a routed final layout and the tools listed in ``tools/README.rst``.

.. code-block:: sh

   make gds         # every stage up to the final layout and its GDS
   make handoff     # the views, the view check and both reports into build/pnt/handoff/
   make signoff     # every stage to GDS, the sign-off command and the project's own checks

``make handoff HANDOFF_FROM=DIR`` writes the views from another routed final stage. The latency
report comes from the RTL workload run, whatever the layout. The clock figures above come from
``make clock_report`` and the lane spread from ``make lane_spread``, both of which read the
parasitics of the last sign-off run.
