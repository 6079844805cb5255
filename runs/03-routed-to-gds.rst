03 Routing, fill, ECO and GDS
=============================

Global routing of run 02 had no overflow (8.9% of the M2 to M7 resources used) and met timing
after one repair, but detailed routing stopped before its first pass::

   [ERROR DRT-0073] No access point for g_buffer\[0\].u_buffer.u_sram_odd.u_macro/rd_out[0]
   (fakeram_256x128). 1368 pins have none ... 1368 pins of blocks lie on no track of their layer

The floorplan places the macros exactly, with y on the 0.27 um row grid only. A 256x128 pin centre
lies 78.396 um above the macro origin, so the north row (y = 135.27) puts every M4 pin 6 nm off the
M4 tracks (offset 0.012, pitch 0.048), and the three 32x46 stores miss in the same way. The south
row at y = 2.16 happens to be on the tracks. Letting the router move its tracks
(-spread_off_track) did not help. The fix belongs to the floorplan: a macro y that is a multiple of
2.16 um from the core origin (the least common multiple of row and track pitch) keeps both grids.

To carry the flow to GDS we ran floorplan, grid and placement again in scratch with the macros
snapped to the tracks (north row y = 135.312), then the clock tree, routing, finishing and ECO
stages of the flow unchanged. Detailed routing then ended with no violations. Finishing first
stopped on fillers (DPL-0050, no filler for the LVT implant), so the fill list now has a filler of
each threshold voltage. On extracted parasitics the finished design missed hold by up to 24 ps at
FF, which the ECO stage repaired in one routed round.

========================= ========== =========== ========== ===========
Figure                    Tree       Global      Finished,  After ECO,
                          (repaired) route       extracted  extracted
========================= ========== =========== ========== ===========
Setup WNS, SS             +14.5 ps   +7.5 ps     +65.3 ps   +24.0 ps
Setup TNS, SS             0          0           0          0
Hold WNS, SS              +17.7 ps   +8.3 ps     −18.4 ps   +33.8 ps
Hold WNS, FF              +12.0 ps   −6.5 ps     −24.2 ps   +14.9 ps
Overflow                             0
Router violations                                0          0
Design area               19,803 um² 19,964 um²  19,964 um² 20,075 um²
Instances (no fill)       60,693     62,336                 63,752
========================= ========== =========== ========== ===========

ASAP7's technology LEF has no antenna rules, so the antenna check can find nothing. The scratch
floorplan is not the project's, so these figures stand for the flow only until the floorplan fix
lands and the stages run on it. Sign-off's slack, clock and routing checks were started on this
database; their figures are not in this record.
