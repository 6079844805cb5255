Channel integration
===================

The channel places ``pnt`` as one hard block, four times per chip, between the band channelizers
on its west side and the synthesis stage that abuts its east edge. The block brings its own clock
trees, power grid up to M9 and scan chains. The channel supplies the six clocks at the pins, the
two resets, the APB port and the bumps over the block, and routes nothing across it.

The ports and registers are described in :doc:`interface`, and the block's own floorplan and
clocking in the plan.

Hand-off views
--------------

``make handoff`` writes the views from the final layout into ``build/pnt/handoff/`` after
``make gds``, and then runs ``make handoff-check`` on them. The folder's ``manifest.txt`` gives
the sha256 of every file, the commit that wrote them (and whether the tree held uncommitted
changes), the layout they came from, the clock insertion of each view and the result of every
check below. The whole target takes about two minutes on the current layout.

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
libraries. Scan stitching leaves the old tie nets of the scan outputs behind under the ports'
names. They are renamed ``unused_scan_out_*`` before the netlist and the SPEF are written, so that
no net of either file shares a port's name.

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

The latency is taken from the testbench's ``bench_latency_cycles`` in the last sign-off run's
report, and the testbench is run for it when that report has none. This figure counts from the
lane pins, so it over-states the latency against the limit's reference at the FIFO read. A
latency report of its own can take its place: ``make handoff HANDOFF_LATENCY_REPORT=FILE`` copies
that file in as ``latency.txt``.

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
       same edge and layer as in the DEF and in the table of pins below, M1 to M7 are blocked over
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
miss at the top. The 3 ps allow for rounding in the view's tables. On the current layout the
views were at most 0.01 ps optimistic and at most 6.4 ps pessimistic (hold of ``apb_psel`` at SS)
in both modes, on 388 ports. The FF view read for SS is up to 561 ps optimistic.

Three ports are left out of that comparison. ``scan_en`` is held by case analysis in both modes.
The reset pins are bounded with ``set_max_delay -ignore_clock_latency``, which a view can only
give as a setup arc that counts the clock tree inside the block, so their arcs are optimistic by
that insertion (99 ps on ``apb_rst_n`` and 210 ps on ``core_rst_n`` at SS). The channel must keep
its own bound of one core cycle from its reset source to these pins.

OpenSTA times some of the kit's cells with several conditional arcs (``AO32x1``, for one) up to
14 ps slower than the layout tool does. Timed flat in OpenSTA from ``pnt.v`` and ``pnt_SS.spef``,
the APB inputs therefore show up to 8 ps more setup slack and 21 ps more hold slack than the
func SS view gives them, which is on the safe side for the channel. Every other port is within
0.2 ps of the view.

Outline and pins
----------------

The outline is a rectangle 1.3 times as high as it is wide, about 171 by 222 um. The LEF gives the
exact size of each layout. Signal pins sit on M4 on the west and east edges and on M5 on the north
and south edges, on a 0.384 um pitch. Positions below are from the south-west corner of the
current layout and move by a few tenths of a micron when the outline changes.

=====  =====  ===============================================================================
edge   layer  pins, in order
=====  =====  ===============================================================================
west   M4     lane 0 at the north end to lane 3 at the south end, 54 um apart. Each lane runs
              north to south ``rx{b}_data[31:16]``, ``rx{b}_valid``, ``fwd_clk{b}``,
              ``rx{b}_sob``, ``rx{b}_data[15:0]``, so the forwarded clock is in the middle of its
              lane (``fwd_clk0`` at y = 192.6 um, ``fwd_clk3`` at 29.3 um).
east   M4     ``out0_data[33:0]`` to ``out3_data[33:0]`` north to south, each band level with
              its lane on the west edge, then ``out_valid`` and ``out_sob`` at the south end.
north  M5     at the east end, from x = 133.7 um going east: ``apb_clk``, ``apb_psel``,
              ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
              ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``.
south  M5     ``scan_in[b]`` and ``scan_out[b]`` in pairs from the west end on a 9.8 um step,
              chain 0 first, then ``apb_rst_n``, ``core_rst_n``, ``scan_en`` and ``core_clk``
              at the south-east corner (x = 167.6 um).
=====  =====  ===============================================================================

Clocks and port budgets
-----------------------

All six clocks are asynchronous to each other. In mode func they run at the periods below, and in
mode shift every clock runs at 10 ns with ``scan_en`` at 1.

================================  =========  =========================================================
clock                             period     limits inside the block, at SS
================================  =========  =========================================================
``core_clk``                      941.18 ps  insertion at most 350 ps from the corner pin, skew at most 80 ps
``fwd_clk0`` to ``fwd_clk3``      941.18 ps  insertion at most 120 ps, data-to-clock spread at most 50 ps
``apb_clk``                       8 ns       none beyond the slack
================================  =========  =========================================================

Clock uncertainty is 28 ps for setup and 8 ps for hold on every clock. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, or 10 fF on the APB outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - clock
     - budget outside the block
   * - ``rx{b}_data``, ``rx{b}_valid``, ``rx{b}_sob``
     - ``fwd_clk{b}``
     - data valid from 200 ps before to 200 ps after each rising edge at the pins (input delay
       200 ps to 741.18 ps)
   * - ``out{b}_data``, ``out_valid``, ``out_sob``
     - ``core_clk``
     - 450 ps output delay
   * - APB inputs
     - ``apb_clk``
     - 3.6 ns input delay
   * - APB outputs
     - ``apb_clk``
     - 3.6 ns output delay
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - in shift, 5 ns input delay and 2 ns output delay; in func, ``scan_in`` has 0 to 100 ps and
       ``scan_out`` is not timed
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - asynchronous, at most 941.18 ps from the pin to the first synchronizer stage

The lane inputs are timed against the forwarded clock at its pin, as the channelizer launches
them. Every other budget counts from the mean arrival of the clock at the block's registers, so
the channel meets the 450 ps on the east outputs when its own registers there are clocked with the
block's mean insertion. The insertion range of each clock in the views is listed in
``README.txt``. Scan chains 0 to 3 are clocked by ``fwd_clk0`` to ``fwd_clk3``, chain 4 by
``apb_clk`` and chains 5 to 15 by ``core_clk``. No chain crosses a clock domain.

Timing views
------------

Each view is one cell ``pnt`` for one corner, written in a session that holds only that corner,
from the final layout with its extracted parasitics and propagated clocks. The input driving cells
are left out, so no arc holds the delay of a driver that the channel supplies itself. Setup and
hold checks at the inputs include the block's clock tree with its 5% derates. The clock-to-output
arcs are nominal, so the channel must apply the same derates (0.95 early, 1.05 late) to the
``pnt`` instance as to its own cells. Exceptions given with ``-through`` or ``-to`` are left out of the
views, so the channel sets its own false path to ``scan_out`` in mode func.

Resets at the ports
-------------------

Both resets are active low, asynchronous at the pins and synchronized inside. Each must be held
low for at least three cycles of the clock it resets, and both are asserted together at power-up.

=================  ===========================================================================
reset              at the ports while it acts
=================  ===========================================================================
``core_rst_n``     ``out_valid``, ``out_sob`` and every ``out{b}_data`` are 0, and the lane
                   inputs are ignored. The APB port keeps working.
``apb_rst_n``      ``apb_pready`` is 0 until one ``apb_clk`` cycle after the reset ends, and
                   ``apb_prdata`` and ``apb_irq`` are 0. The outputs keep running on the
                   committed settings.
=================  ===========================================================================

A lane can also be held in reset through ``LANE_RESET``. The full behaviour of each reset is in
the resets section of :doc:`interface`.

Power grid and bumps
--------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid runs from the M1 and M2 rails through M5,
M6 and M7 straps to a mesh of 1.6 um straps on M8 (east to west) and M9 (north to south), both on
a 25 um pitch with the ``VSS`` and ``VDD`` straps of a pair 3.2 um apart. The SRAMs take M5 straps
across their M4 supply bars. The seven M9 straps of each net, over the whole height of the block,
are the power pins in the abstract.

The channel must feed the block from bumps on those M9 straps, on a 50 um pitch for each rail,
with the two rails offset by half a pitch. The static drop of the block was judged with the bumps
at these positions:

======  ==================================  ========================
rail    strap centres (x, um)               bump centres (y, um)
======  ==================================  ========================
VDD     10.36, 60.36, 110.36, 160.36        30, 80, 130, 180
VSS     32.16, 82.16, 132.16                55, 105, 155, 205
======  ==================================  ========================

The limit of 2% of the supply on each rail at SS is the block's own share, counted from the
bumps. Drop in the package and in whatever feeds the bumps adds to it.

Keep-outs
---------

The abstract blocks every layer from M1 to M9 over the whole outline, because the block's cells,
signal routing and grid use all of them. The channel therefore routes nothing over the block and
places its own grid around it, not across it. Rows stop 2.16 um inside the outline, and that
margin holds only the wires to the pins, so no keep-out is needed outside the outline. The east
output pins face the synthesis stage directly, and its input registers should sit close to them.

Estimates
---------

The kit's SRAM macros have a typical view only. Their timing is read from it at every corner with
a 10% derate, and their power is taken as 3.5 mW for each 256x128 and 0.4 mW for each 32x46.
Slack on paths into and out of the macros and the static drop are therefore estimates. Every SRAM
input and output is registered, so no arc of the timing views passes through a macro.

Rebuilding the views
--------------------

The views need a routed final layout and the tools listed in ``tools/README.rst``.

.. code-block:: sh

   make gds         # every stage up to the final layout and its GDS
   make handoff     # the views, the view check and both reports into build/pnt/handoff/
   make signoff     # every stage to GDS, the sign-off command and the project's own checks

``make handoff HANDOFF_FROM=DIR`` writes the views from another routed final stage. The latency
is taken from the last sign-off run's report, and the testbench is run for it when that report has
none.
