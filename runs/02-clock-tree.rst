02 Clock tree on the placed design
==================================

The first clock tree stage ran on the placement of run 01. The core_clk trunk is placed by the
script: a root buffer at the southeast pin, a hub at the east end of the central channel and three
branch buffers (east strip, middle of the channel, west end of the channel), all BUFx24 SLVT with
the double-width rule on M6 and M7. Fifteen tap buffers hang off the branches, one for each lane in
both strips, three along the channel and one in each pair channel of both macro rows, so every tap
is four buffers from the pin. Every register and clock gate joins its nearest tap, and the tree
builder makes only the leaves under the taps and the gates, with a 40 ps skew bound. The SRAM
clock pins were taken off before the tree and hung on the net that arrives closest to 50 ps ahead
of the registers around each macro (all eleven within 25 ps of that aim).

The leaves themselves are tight (the builder reports 0.3 to 3.3 ps of skew in each), but the taps
are not balanced against each other. Registers in the east strip sit next to their branch and see
about 155 ps at SS, while registers behind the buffer and correlator clock gates see up to 330 ps::

   155.20         network latency u_output.out_data[113]$_SDFF_PP0_/CLK
            329.01 network latency g_xcorr[2].u_xcorr.sum_pb[10]$_DFF_P_/CLK
            173.81 skew
   [WARNING CTS-0928] By the timer the registers of core_clk lie 175.9 ps apart

Setup and hold were then repaired at both corners with scan_en free, and hold again with the shift
constraints. Setup closed, but hold took 4,644 buffers, mostly on scan paths from the early east
regions into the late gated registers (the first failing end was a hold_word register's SI pin).

=========================== ============ =============
Figure                      Tree, before After repair
                            repair
=========================== ============ =============
Setup WNS, SS               −123.4 ps    +27.9 ps
Setup TNS, SS               −11,571 ps   0
Hold WNS, SS / FF           −107.6 ps    +31.6 / +12.0 ps
core_clk insertion, SS late 329 ps       not taken
core_clk skew, SS           176 ps       not taken
Hold buffers                             4,644
Instances                   55,725       61,208
Design area                 19,326 um²   19,865 um²
=========================== ============ =============

The forwarded clocks came out at 8 to 10 ps of skew and apb_clk at 10 ps (tree builder's
estimate). The core_clk skew misses the 80 ps limit and is the open item of this stage. The lane
spread of data-minus-clock was not measured here.
