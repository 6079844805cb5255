07 Lane write sides fenced into their rows
==========================================

Run 06 closed with fwd_clk3 at 116.5 ps against the 120 ps insertion limit, while the other three
forwarded clocks were near 90 ps. The placement showed why: the placer had kept the write sides of
lanes 0 and 1 beside their pins, but had drawn lane 2's storage down into lane 3's rows and lane 3's
write side up and east into the central channel, so the lane 3 tree had to reach up to 140 um from
its pin. The floorplan check written for this run reports it on the run 06 placement::

   check FAIL: 208 of 586 fwd_clk2 registers lie outside lane 2 of the west strip, such as g_lane[2].u_lane.storage[0][0]$_DFFE_PP_ at (3.8, 51.8)
   check FAIL: 553 of 586 fwd_clk3 registers lie outside lane 3 of the west strip, such as g_lane[3].u_lane.capture_valid$_DFF_P_ at (2.3, 58.0)

The placement stage now puts each lane's write side into a group of its own before global
placement and fences it into a column of the west strip at that lane's rows, 2 um in from the core
edge and 11 um wide. The members are found by query: every register of ``g_lane[b].u_lane`` whose
clock traces back to ``fwd_clk{b}`` (capture column, FIFO storage, write pointer, the read-pointer
and write-reset synchronizers), and the lane's own logic in their fan-in. That is 586 registers and
about 1,780 cells (308 um²) per lane, so the fence is a little over half full and the rest of the
strip stays free for the read sides, the aligner and the correlators.

We tried a guide first (``INCLUSIVE``) over 20 um of the strip. The placer and the legalizer treated
it as a fence all the same: no other cell went inside, and the clock tree's buffers were pushed to
its edges. Since the region keeps everything else out in either case, it is declared a fence
(``EXCLUSIVE``, ``TYPE FENCE`` in the DEF) and sized to its members. The 2 um gap at the pins is
there because the port buffers and the clock pin buffer join no group, so they would be pushed
out of a fence that reached the core edge. The forwarded trees' buffers sit at the fence edges, no
more than about 5 um from where the tree builder put them.

.. image:: img/07-lane-fences.png
   :width: 60%

The picture shows the fwd_clk registers of lanes 0 to 3 (red, green, blue, orange) on the placement
of run 06 (left) and of this run (right, with the fences drawn). The script that drew this picture was
not kept in the repository, so the picture cannot be rebuilt from it.

Figures at the tree on placement estimates, with the clock check (SS, no derates):

======================== ================ ================
Figure                   Run 06           Run 07
======================== ================ ================
fwd_clk0 insertion, SS   96.1 ps          83.8 ps
fwd_clk1 insertion, SS   81.9 ps          85.5 ps
fwd_clk2 insertion, SS   84.1 ps          83.0 ps
fwd_clk3 insertion, SS   123.2 ps         84.2 ps
core_clk insertion, SS   272.4 ps         257.2 ps
core_clk skew, SS        52.6 ps          38.8 ps
======================== ================ ================

``make gds NUM_THREADS=8`` then ran from the floorplan to GDS in 3 min 40 s. Stage by stage:

==================================== =============== ===============
Stage (SS setup, SS / FF hold)       Run 06          Run 07
==================================== =============== ===============
Placement, ideal clocks              +16.2 ps        −19.0 ps
Clock tree, repaired                 +20.7 ps,       +23.8 ps,
                                     +26.7 / +12.0   +20.1 / +12.0
Global route, before repair          +18.1 ps,       +18.0 ps,
                                     +23.6 / +1.2    +12.2 / −3.6
Detailed route                       0 violations    0 violations
After ECO, extracted                 +22.1 ps,       +20.8 ps,
                                     +33.6 / +13.8   +33.7 / +13.8
Hold buffers in the ECO              1,537           1,563
Instances without fill               60,055          59,862
==================================== =============== ===============

The placement figure is worse, but it is on rotator paths in the east strip
(``g_buffer[1].u_buffer.out_bin[17]`` to ``g_rotator[1].u_rotator.product_is[21]``), which the
fences do not touch, and the clock stage's repair closes them.

Sign-off (slack, clocks, electrical) and the own checks on the final DEF, with the sign-off SPEF:

===================================== ============ ============ ==========
Figure                                Run 06       Run 07       Limit
===================================== ============ ============ ==========
Setup slack, func SS                  +29.1 ps     +27.6 ps     0
Hold slack, func FF                   +13.8 ps     +13.4 ps     0
core_clk latency (sign-off)           243.5 ps     240.3 ps
Clock skew (sign-off)                 28.3 ps      22.0 ps
Port register skew                    12.1 ps      7.4 ps       30 ps
Clock slew at register pins           28.4 ps      31.7 ps      60 ps
core_clk insertion, SS (own check)    271.7 ps     258.4 ps     350 ps
core_clk skew, SS (own check)         43.8 ps      35.7 ps      80 ps
Forwarded insertion, SS (own check)   116.5 ps     80.7 to      120 ps
                                      (fwd_clk3)   83.5 ps
Lane data-minus-clock spread, SS      29.2 ps      19.2 ps      50 ps
SLVT share                            9.2%         8.4%         25%
===================================== ============ ============ ==========

The other own checks (``make signoff-own``: scan shift through all 16 chains, the four-state check
after reset, threshold share) passed as well, and the same ``make gds`` run earlier in a scratch build gave
the same final DEF. The floorplan check passes on the new placement, and every member of the four
groups was still inside its fence on the final database. DRC, LVS, IR drop and the other sign-off
checks were not run on this layout.
