Run 08: first whole sign-off
============================

The sign-off command ran once in full (``signoff run signoff/pnt.toml -j 8``) on the final layout of
run 06 (commit df3bed8, with the testbench and cases of commit 617bf6c). It took 20 minutes and
gave SIGNOFF FAIL: 26 checks passed, ``ir`` and ``drc`` failed, and ``record`` could not run
because ``runs/signoff.csv`` did not exist yet.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       40 of 40 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.8754 % (at most 2), 24.4 mV at g_xcorr[0].u_xcorr.u_store.u_macro (35.386, 165.264)
        fail drop/VSS: 3.509 % (at most 2), 22.1 mV at g_xcorr[0].u_xcorr.u_store.u_macro (35.386, 165.264)
  FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 250 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
  PASS  mutants      2 of 2 items passed

=============================== ================ =================
Figure                          Limit            Run 08
=============================== ================ =================
Setup slack, func, SS           0                +29.1 ps
Hold slack, func, FF            0                +13.8 ps
Setup slack, shift, SS          0                +67.2 ps
core_clk latency (sign-off)                      243.5 ps
Clock skew (sign-off)                            28.3 ps
Port-register skew              30 ps            12.1 ps
Utilization                                      54.5%
Placed cells                    100,000          53,149
Power at SS (workload)                           77.4 mW
Static drop, VDD and VSS        2%               3.88%, 3.51%
Lines and branches covered      90%              98.7%, 98.1%
Mutants caught, all and control 26/30, 14/20     29/30, 18/20
=============================== ================ =================

DRC. All 250 markers lay at the west edge of an SRAM, between a signal pin and a supply bar of the
macro's own LEF abstract, 24 nm apart on M4. The SRAMs have no layout in the kit, and the GDS merge
had written their LEF shapes into the GDS. As in the kit's own flow, they now stay empty instances
(commit "SRAMs streamed as empty instances"). DRC and LVS then passed on a GDS streamed again from
the same DEF::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 83 of the die's 414 windows; --seed draws others

IR drop. Of the 77.4 mW, 62.1 mW is macro power: the kit's SRAM Liberty gives each macro about
3.0 mW at this clock, and the configuration adds the requirements' 3.5 mW (256x128) and 0.4 mW
(32x46) on top. Each 6 x 11 um correlator store thus draws 3.4 mW, and its supply terminal sits 11
to 13 mV below the cells around it. Elsewhere the worst drop of each 20 um tile is 10 to 13.5 mV,
even beside a bump, so most of it lies in the grid below M9. The power grid is being reworked.

Not run in this record: other DRC windows (``--seed``).
