Run 14: clock trees for the gated RTL
=====================================

The clock gating of release 1.1 (RTL at fba0885) put 64 gates on the forwarded clocks, one for each
FIFO word, 61 more on core_clk and one in front of each SRAM clock pin. The first layout with the
flow of release 1.0 missed the forwarded insertion limit, and the next five layouts found a tree for
the lanes and the macros. Each is a ``make gds`` in a scratch work tree from the same placement, with
the router's own extraction, judged with the own ``clock_report`` and the tree stage's log. The
fourth also had a whole sign-off run.

================================ ========== ========== ============ ============ =================
Layout                           Forwarded  core_clk   Hold buffers Macro aims   Result
                                 insertion  insertion, (tree stage, (ps from
                                 SS         skew SS    all)         aim)
================================ ========== ========== ============ ============ =================
1 gates on the tree (ICGx1),     151.0 ps   283.2,     1,297, about -20 to +62   forwarded limit
  macro gate ICGx3 + own buffer             51.6 ps    1,330                     missed
2 word gates on the pin buffer's 115.7 ps   275.3,     798, about   -4 to +43    thin; lane hold
  net (ICGx4), macro gate as                46.0 ps    900                       buffers
  its buffer (ICGx8DC)
3 as 2 with ICGx8DC word gates   122.3 ps   280.6,     1,317, about -12 to +12   gate inputs at
                                            53.6 ps    1,670                     86 ps (5.9 fF each)
4 ICGx5 word gates, free lane    105.1 ps   277.3,     72, 233      -17 to +11   sign-off: clock
  registers delayed to the words            49.2 ps                              slew 71.4 ps at TT
5 as 4, ICGx8DC, BUFx24 pin      112.7 ps   280.3,     230, about   not read     gate inputs at
  buffer                                    52.9 ps    880                       128.8 ps slew
6 ICGx8DC word gates on two      103.3 ps   280.8,     135, 263     not read     kept (2f2a7f7)
  drivers per lane                          53.1 ps
================================ ========== ========== ============ ============ =================

With the gates on the tree (layout 1) the builder put a tree level above each word gate and three
buffer levels below it, for 33 registers::

  24.25   33.91 ^ fwd_clk0_pin2994/Y (BUFx12f_ASAP7_75t_SL)
  48.60   82.51 ^ g_lane[0].u_lane.g_word[5].u_word_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  26.77  109.27 ^ clkbuf_0_g_lane_0__u_lane__0619_/Y (BUFx8_ASAP7_75t_SL)
  24.13  133.40 ^ clkbuf_2_0__f_g_lane_0__u_lane__0619_/Y (BUFx6f_ASAP7_75t_SL)
  23.42  156.82 ^ clkbuf_leaf_1_g_lane_0__u_lane__0619_/Y (BUFx4f_ASAP7_75t_SL)

So the word gates now stay off the tree and drive their words directly. Hung on the pin buffer's
net, they came 45 ps after the capture column, and every step from the capture column or the write
pointer into a word, in data or along the scan chain, took hold buffers (layout 3: about 1,250 of
the 1,317 at the tree stage served SI, D and logic pins in the lanes). The lane's free registers are now delayed at the
root of their tree, a buffer at a time, until they meet the words (layout 4: within 6 ps, 72 hold
buffers at the tree stage).

The whole sign-off of layout 4 passed every check but ``clocks``::

  FAIL  clocks       38 of 40 items passed, 730 s
        fail slew/func/TT: 71.359 ps (at most 60), g_lane[0].u_lane.storage[417]$_DFF_P_/CLK; 147 of 10687 pins over
  figures: ... power_mw=44.262 ... setup_slack_ns=0.023043 hold_slack_ns=0.00378 ...

An ICGx5 driving its 33 registers over 30 um of the lane's column gave 86 ps of slew at SS. The
larger gates drive twice as hard but have 5.9 fF clock inputs, and sixteen of them on the pin
buffer's net slowed it (layout 3) even with a BUFx24 there (layout 5). Layout 6 feeds each half of
a lane's gates from a BUFx16f driver of its own. Its worst clock slew at SS is 64.7 ps, at a macro
gate's clock input, against 85.8 ps at the words of layout 4, whose 71.4 ps at TT failed.

The macro gates take the place of each macro's own buffer, so the tap choice sees the gate's delay
directly. With a buffer and a gate in series (layout 1) the nearest taps could not bring the pins
early enough and four macros came 33 to 62 ps after their aim. The aims are the tree stage's
figures on placement estimates, but for layout 4, where they are the own clock report's on the
routed layout.

Not run on layouts 1 to 3, 5 and 6: the sign-off. Layout 6 is the layout of release 1.1, which has
its own whole run (run 15).
