Run 11: whole sign-off passes
=============================

The final layout of run 10 (power grid of commit e91ea21, lane fences of run 07) was rebuilt in
build/pnt with ``make gds`` and signed off with ``make signoff SIGNOFF_ARGS=--record``, then once
more with the open list emptied (commit f3dabe3). The second run ended in SIGNOFF PASS: 29 checks passed
and frozen, antenna, rebuilt, levels and faults had nothing to judge.

.. image:: img/11-final.png
   :width: 45%

==================================== ================ ============
Figure                               Limit            Run 11
==================================== ================ ============
Setup slack, func, SS                0                +31.1 ps
Hold slack, func, FF                 0                +13.4 ps
Static drop at SS, worst rail        2%               1.33%
core_clk insertion, skew (own, SS)   350 ps, 80 ps    265.6, 33.9 ps
Forwarded insertion (own, SS)        120 ps           82.8 ps
Lane data-to-clock spread, SS and FF 50 ps            20.6, 10.1 ps
SLVT share                           25%              8.5%
Placed cells                         100,000          52,543
Utilization                                           54.3%
Power at SS                                           77.2 mW
Cycles per block, latency            512, 288         512, 262
==================================== ================ ============

::

  scan_shift PASS 16 chains, 10684 flops, every bit matched
  xcheck PASS rtl: 3714 samples after reset, no control output unknown ...
  SIGNOFF PASS pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not covered: the DRC deck ran on 83 of the die's 414 windows (other windows are drawn by
``--seed``, not run). Power and IR drop rest on the SRAMs' typical Liberty plus the stated macro
power, so they are estimates, as are paths through the SRAMs.
