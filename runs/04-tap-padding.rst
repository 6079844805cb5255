04 Delay padding of early clock taps (rejected)
===============================================

Run 02 left 174 ps of core_clk skew at SS, because the taps are balanced in buffer depth but not in
delay. We tried two changes in one run on the scratch placement of run 03: the clock gates of each
region on a tap of their own, and delay buffers (BUFx4f SLVT) put ahead of every tap whose mean
register arrival was more than 10 ps before the latest tap's. Every tap got 6 to 9 buffers and
every gate tap 0 to 4.

Before repair the skew fell to 107 ps. After setup and hold repair the tree had moved again, and
the result was worse where it counts::

   248.13         network latency g_xcorr[0].u_xcorr.c_q[1]$_DFF_P_/CLK
            390.32 network latency g_buffer[0].u_buffer.read_word[6]$_SDFFE_PP0P_/CLK
            142.19 skew

================================ ================= =================
Figure (SS unless noted)         Run 03            This run
================================ ================= =================
core_clk insertion, late         329 ps            390 ps
core_clk skew                    174 ps            142 ps
Hold buffers at the tree stage   4,141             6,517
Setup WNS after ECO              +24.0 ps          +13.7 ps
Hold WNS after ECO, SS / FF      +33.8 / +14.9 ps  +34.4 / +13.3 ps
================================ ================= =================

Padding balanced at the slow corner only, and the fast corner's hold grew worse, while insertion
went over the 350 ps limit. The change was taken out. A balance that keeps insertion must take
delay off the late gated branches instead (clock gates nearer the branch buffers, or a larger
gate with a shorter tree behind it), which is still open.
