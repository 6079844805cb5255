06 The make flow from synthesis to GDS on the project's floorplan
=================================================================

``make gds NUM_THREADS=8`` took the design from synthesis to GDS in one call, with the macros on
the 2.16 um step, the clock tree of run 05 and a buffer at every port that switches. Each stage
reran only because its inputs had changed, and a second call with nothing changed ran no stage.
From the floorplan to GDS it took 4 minutes on 8 threads, detailed routing included.

.. image:: img/06-make-flow-to-gds.png
   :width: 45%

The earlier sign-off run on the scratch layout of run 03 had failed one electrical item::

   fail port_buffers: 88 ports meet logic with no buffer or pad between: apb_paddr[0], ...

The clock stage now starts with ``buffer_ports`` on inputs and outputs (188 and 189 BUFx2), then
puts a buffer at the pin of any input that still drives something else, which is how a port under
case analysis such as ``scan_en`` gets one. The clock ports are left to the trunk root and the tree
roots. The receive lanes keep their matched capture column, since each buffer stands at its pin
and the wire to the capture register is the one that was matched.

Detailed routing also met the macro pins again: the run with the stale placement, whose north row
stood off the 2.16 um step, stopped on 1,268 pins without access points (DRT-0073), and the one on
the current floorplan ended with no violations.

==================================== ============= ========================================
Stage (SS setup, SS / FF hold)       Figure        Note
==================================== ============= ========================================
Placement                            +16.2 ps      ideal clocks
Clock tree, repaired                 +20.7 ps,     58,098 instances
                                     +26.7 / +12.0
Global route                         +18.1 ps,     no overflow, 8.8% of M2 to M7 used
                                     +23.6 / +1.2
Detailed route                       0 violations  58,518 instances
Finished, extracted                  +46.7 ps,
                                     −11.6 / −13.3
After ECO, extracted                 +22.1 ps,     1,537 hold buffers, 60,055 instances
                                     +33.6 / +13.8 without fill, 19,725 um²
==================================== ============= ========================================

Sign-off (slack, clocks, electrical, placement, grid, routing, macros) on the final DEF:

===================================== ============ ==============================
Figure                                Result       Limit
===================================== ============ ==============================
Setup slack, func SS                  +29.1 ps     0
Hold slack, func FF                   +13.8 ps     0
core_clk latency (sign-off)           243.5 ps
Clock skew (sign-off)                 28.3 ps
Port register skew                    12.1 ps      5% of the period or 30 ps
Clock slew at register pins           28.4 ps      60 ps
Port buffers                          all ports
core_clk insertion, SS (own check)    271.7 ps     350 ps
core_clk skew, SS (own check)         43.8 ps      80 ps
Worst forwarded insertion, SS         116.5 ps     120 ps (fwd_clk3)
Lane data-minus-clock spread, SS      29.2 ps      50 ps (lane 3)
SLVT share                            9.2%         25%
===================================== ============ ==============================

The own clock and lane figures above read the sign-off run's SPEF. The project's own checks
(``make signoff-own`` on the final stage: scan shift through all 16 chains, the four-state check
after reset, clock report, lane spread, threshold share) all passed.

Still open: fwd_clk3 has 3.5 ps to spare, because lane 3's write side is spread far outside its
lane (run 05). The finished database loses about 30 ps of hold to extraction against the routed
estimates, which the ECO stage repairs with about 1,500 buffers, and shift-mode hold takes
another 1,181 at the tree. DRC, LVS, IR drop and the other sign-off checks were not run here.
