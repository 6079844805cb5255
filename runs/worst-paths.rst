Worst paths and SRAM clock pins on record
=========================================

These figures come from the final layout of run 11 (build/pnt/final/pnt.odb), rebuilt from commit
7faeec7, with the sign-off run's extracted parasitics (build/signoff/pnt/parasitics/SS.spef and
FF.spef), one corner loaded in each session. ``make worst_paths`` writes the path tables and the hold buffer count to
``$(REPORTS_DIR)/worst_paths.txt``, and ``make clock_report`` now adds the SRAM clock pins to
``$(CHECKS_DIR)/clock/clock_SS.txt`` and ``clock_FF.txt``. Both were run with CHECKS_DIR and
REPORTS_DIR under build/timing-dev.

``make worst_paths`` on the release build of run 12, the same layout, gave the same figures to the
tenth of a picosecond.

Worst slack
-----------

The constraints are read as the sign-off reads them, with the port budgets taken from the built
tree and every clock propagated. Our session uses the router's timer, which agrees with the
sign-off's report.json on hold and to 1.2 ps on the other setup figures, but at SS finds a CORDIC
path 4.4 ps worse than the sign-off's worst (a rotator product register, which is fifth here at
+30.9 ps).

===== ====== ============ =========== ================= ================
Mode  Corner Setup (ps)   Hold (ps)   Sign-off setup    Sign-off hold
===== ====== ============ =========== ================= ================
func  SS     +26.7        +32.0       +31.1             +32.0
func  FF     +178.5       +13.4       +178.6            +13.4
shift SS     +63.6        +32.0       +64.1             +32.0
shift FF     +306.8       +13.4       +308.0            +13.4
===== ====== ============ =========== ================= ================

In mode shift the period is 10 ns, so the worst setup paths there are the 600 ps crossing bounds,
and hold is the same as in mode func because the scan links are timed in both.

Five worst setup paths at SS, mode func
---------------------------------------

Launch is clock-to-output, data runs from the launch pin to the capture pin, and skew is the
capture clock less the launch clock as timed, with derates and before the reconvergence credit
(11 to 24 ps on these paths). Times in ps.

= ===== ====== ===== ===== ===== =================================== ================================================================================
# Slack Launch Data  Cells Skew  Limit                               Start, end
= ===== ====== ===== ===== ===== =================================== ================================================================================
1 26.7  139.9  699.9 23    -34.7 depth, largest OA332x1_R 70 ps      u_cordic.y[8] to u_cordic.y[20]
2 29.9  137.2  695.0 20    -40.2 depth, largest OA332x1_R 109 ps     g_xcorr[1].u_xcorr.d_q[2] to g_xcorr[1].u_xcorr.e_qq[18]
3 30.0  141.4  692.8 18    -42.3 depth, largest AO33x2_SL 71 ps      u_smoother.u_filter.u_divider.remainder[5] to remainder[22]
4 30.2  93.1   748.6 25    -37.2 depth, largest FAx1_L 68 ps         g_rotator[1].u_rotator.next_cos[3] to product_ic[24]
5 30.9  84.5   755.5 23    -38.7 depth, largest OA222x2_R 60 ps      g_rotator[3].u_rotator.live_cos[1] to product_qc[19]
= ===== ====== ===== ===== ===== =================================== ================================================================================

Every one is register to register, with 3 to 10 ps of wire between the cells. 548 setup endpoints
have less than 94.1 ps (10% of the period) in hand::

    175  u_smoother, register to register
     60  u_cordic, register to register
     57  g_rotator[1], register to register
     57  g_rotator[3], register to register
     57  g_rotator[2], register to register
     54  g_xcorr[1], register to register
     43  g_xcorr[0], register to register
     38  g_xcorr[2], register to register
      7  u_align, crossing bound

Five worst setup paths at SS, mode shift
----------------------------------------

All five run from one lane 2 FIFO word to the aligner, under the 600 ps crossing bound
(``set_max_delay -ignore_clock_latency``), with 99 ps of clock-to-output, 13 or 14 cells and 5 ps
of wire. The slack is 63.6 ps to u_align.state[1] and 63.7 to 64.1 ps to u_align.timer[2] to [5].

Five worst hold paths at FF, both modes
---------------------------------------

The same five in both modes, each a scan link from a flop's QN straight to the next flop's SI with
no cell between. Clock-to-output is 29 to 31 ps, and the capture clock arrives 23 to 25 ps after the
launch as timed. The ECO's hold repair left them alone because they already clear its 12 ps margin.

= ===== ===================================================================================================
# Slack Start, end
= ===== ===================================================================================================
1 13.4  g_xcorr[0].u_xcorr.d_i[3] to g_xcorr[0].u_xcorr.d_i[8]/SI
2 13.5  g_xcorr[1].u_xcorr.d_q[1] to g_xcorr[1].u_xcorr.d_power[0]/SI
3 13.7  g_xcorr[1].u_xcorr.d_q[6] to g_xcorr[1].u_xcorr.d_i[6]/SI
4 13.8  u_smoother.u_filter.u_multiplier.b_reg[30] to partial[99]/SI
5 14.0  g_xcorr[0].u_xcorr.d_i[2] to g_xcorr[0].u_xcorr.d_power[1]/SI
= ===== ===================================================================================================

Hold buffers
------------

Hold buffers are counted by the repair's own names (``hold`` and a number) in each stage's
database, and each stage's increase must match what its log reports inserted::

  stage        database  added        log
  place               0      0          0
  cts               625    625        625
  route            1044    419        419
  finish           1044      0          0
  final            2594   1550       1550

The clock stage added 625 (1, 617 and 7 in its three repairs) and the ECO stage 1,550, although
the ECO's repair listed only 13 endpoints under its 12 ps hold margin when it started.

SRAM clock pins
---------------

The clock stage (flow/cts.tcl) aims each SRAM clock pin ``sram_clock_lead`` (50 ps) ahead of the
mean late clock arrival at the registers that drive and capture that macro's pins, not at the mean
of every flip-flop. The clock report now takes the same mean at SS and FF, without derates, and
gives each pin's error against that aim. The verdict still rests on the flip-flop skew.

========================================== ========== ========== ========== ==========
Macro                                      Error SS   Lead SS    Error FF   Lead FF
========================================== ========== ========== ========== ==========
g_buffer[0].u_buffer.u_sram_even.u_macro   −8.9 ps    53.7 ps    +18.0 ps   31.4 ps
g_buffer[0].u_buffer.u_sram_odd.u_macro    −14.8 ps   59.1 ps    +14.1 ps   35.0 ps
g_buffer[1].u_buffer.u_sram_even.u_macro   −5.6 ps    52.1 ps    +17.6 ps   31.5 ps
g_buffer[1].u_buffer.u_sram_odd.u_macro    +15.8 ps   30.8 ps    +31.7 ps   17.5 ps
g_buffer[2].u_buffer.u_sram_even.u_macro   −1.7 ps    47.8 ps    +16.3 ps   31.6 ps
g_buffer[2].u_buffer.u_sram_odd.u_macro    −2.7 ps    48.2 ps    +20.8 ps   27.0 ps
g_buffer[3].u_buffer.u_sram_even.u_macro   −4.3 ps    49.3 ps    +19.5 ps   28.5 ps
g_buffer[3].u_buffer.u_sram_odd.u_macro    +11.8 ps   33.3 ps    +28.7 ps   19.1 ps
g_xcorr[0].u_xcorr.u_store.u_macro         +4.1 ps    47.5 ps    +23.3 ps   29.8 ps
g_xcorr[1].u_xcorr.u_store.u_macro         +11.1 ps   39.7 ps    +28.6 ps   24.3 ps
g_xcorr[2].u_xcorr.u_store.u_macro         +6.5 ps    40.8 ps    +25.1 ps   25.9 ps
========================================== ========== ========== ========== ==========

The error is the pin's arrival less its aim, and the lead is the mean of every core_clk flip-flop
less the pin's arrival. The lead is made of buffer levels, which speed up at FF like the rest of the
tree, so the 50 ps aimed at SS comes out at 18 to 35 ps there and every pin is 14 to 32 ps late on
a fixed 50 ps aim.

============================================ ========== ==========
core_clk skew                                SS         FF
============================================ ========== ==========
Flip-flops only (judged, limit 80 ps)        33.9 ps    21.9 ps
Every sink, SRAM clock pins included         79.8 ps    46.9 ps
============================================ ========== ==========

A period 10% shorter
--------------------

At 847 ps every core stage loses 94 ps, which 548 endpoints at SS do not have, and the worst of them
are held up at the launch. In the worst three the SDFHx1 scan flop drives 7 to 21 loads and takes
137 to 141 ps from clock to output (about 110 ps planned), and in the correlator and divider paths a
fanned-out operand or select (INVx2 into 19 loads, AO33x2 into 21) costs another 60 to 120 ps,
while the CORDIC path is a ripple of 14 OR stages of about 25 ps each. The next fix is therefore to let the setup repair
size the scan flops up to SDFHx2 to x4 (SDF* is on the dont-use list, so today every scan flop keeps
its x1 twin's drive) and buffer or clone those operand nets, and after that to have synthesis build
the CORDIC and divider carry chains as faster prefix structures, since the RTL is frozen. The
u_align crossings would still close with the bound re-derived as two thirds of the shorter cycle
(565 ps, 29 ps in hand).

Checks run and not run
----------------------

``make worst_paths`` was seen to fail on a bad input: pointed at a folder without SPEF
(SIGNOFF_OUT=build/timing-dev/no-signoff), each session ends with "0 SPEF files of corner SS"
(or FF), the report prints "no figures" in place of numbers, and the target exits 2. The clock
case of ``make checks-selftest`` was run on its own and still fails its spoiled layout with
"FAIL SS: core_clk insertion 845.1 ps". The other self-test cases were not run again here.
