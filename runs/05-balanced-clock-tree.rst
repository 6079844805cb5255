05 Clock tree balanced below the trunk
======================================

Runs 02 and 04 left core_clk with 174 ps of skew at SS against the limit of 80 ps. We took the tree
stage of that flow (15 region taps, leaf trees built from a list of nets) onto the placement with
the macros on the 2.16 um step and grouped the register clock arrivals by unit and by whether a
clock gate lies on the way. Every late register sits behind a clock gate, and every gated register
is late, whatever its region::

   unit          kind    registers  late arrival (ps)  levels
                                    min   mean   max
   g_buffer[0]   free           53  214    261    281    5
   g_buffer[0]   gated         521  321    357    368    7-9
   g_xcorr[2]    free           64  209    223    230    5-6
   g_xcorr[2]    gated         496  300    336    369    7-10
   u_smoother    free         1643  213    224    262    5-7
   u_output      free          206  191    213    254    5-7

With a list of nets, the tree builder makes each listed net's tree alone. A clock gate's CLK pin is
then one more sink of its tap's leaf tree, at the same arrival as the free registers, and the gate
and the gated net's own tree (two to four more levels) come on top, about 100 ps in all. The east
taps were not early in themselves: their regions hold no gated registers. Delay padding of the
taps (run 04) could only move everything towards the latest branch.

The fix keeps the placed root, hub and three branch buffers (east strip, channel, west strip) and
lets the builder make the whole tree below them, with no list of nets. It then balances the gated
branches against the free ones and the three branches against each other, buffering the hub and
branch nets where it needs to. Only the root net is held, and every cell that drives a clock net
is held through the repairs.

A second fault came out on the way. The tree alone spread 241 to 262 ps, but after the SRAM clock
pins were hung on it some cordic and register file sinks reached 344 ps. An SRAM clock pin is
25 fF, and the old script had put up to four macros on one tree net, which held back every
register below that net. Each macro now has a buffer of its own at its pin, fed from the net that
brings it closest to 50 ps ahead of the registers at the macro's own pins, never two on one net,
and chosen from nets up to 100 um away so that the north row, whose clock pins lie near the top
edge, finds an early one. A buffer standing at the driver of the chosen net instead, with the long
wire on its output, came out 70 to 120 ps slower and was dropped.

.. image:: img/05-clock-tree.png
   :width: 45%

Figures at the tree on the same placement, before and after, with the clock check's placement
estimate (SS, no derates), and on the routed and finished database with the sign-off SPEF:

================================ ============== ============== ====================
Figure                           Taps and list  Whole tree     Whole tree, routed
                                 (at the tree)  (at the tree)  (sign-off SPEF)
================================ ============== ============== ====================
core_clk insertion, SS           355.6 ps       272.4 ps       271.7 ps
core_clk skew, SS                183.5 ps       52.6 ps        43.8 ps
Hold TNS before repair, SS / FF  −23.2 / −37.4 ns  0 / −0.11 ns
Hold buffers at the tree stage   4,333          1,183
Instances after the tree stage   60,977         58,098
Design area after the tree       19,872 um²     19,571 um²
================================ ============== ============== ====================

The SRAM clock pins of the routed design arrive 17 to 54 ps ahead of the mean of their registers.
Ten of the eleven are within 20 ps of the 50 ps aim, and band 1's odd macro in the north row is
17 ps ahead. Most of the hold buffers left are on scan paths in mode shift (1,181 of 1,183).

Not settled here: fwd_clk3 reaches 116.5 ps on the routed design against 120, because lane 3's
write side is spread up to 140 um from its pin, with 553 of its 586 registers outside its lane's
rows. A region for each lane's write side belongs to placement. With lane 3's registers moved
back into its rows in a scratch run the builder gave 87 ps.
