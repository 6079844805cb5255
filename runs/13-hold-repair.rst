Run 13: hold repaired once, on extracted wires
==============================================

Release 1.0 carried 2,594 hold buffers: 625 from the clock tree stage, 419 from routing and 1,550
from the ECO stage, whose repair reported only 13 endpoints under its margin. The trace of every
buffer is in ``hold-buffers-1.0.rst``. Two causes stood out, and both are in the flow, not in the
design:

- The ECO stage counted misses after ``extract_parasitics`` alone. The router's timer sees an
  extraction only once it is read back as SPEF, so the count was taken with no wires at all
  (hold -23.8 ps at SS, -18.1 ps at FF) and the repair ran on a false trigger. On the same
  database with the extraction read back, nothing missed.
- Once it runs, the router's hold repair keeps slack in hand at every endpoint that already
  meets the margin. At the 12 ps margin of every stage that padded the scan links and short
  register paths by the thousand.

The fix (commit d37e1fa) repairs hold for misses only at the tree stage, not at all on the
global-route estimate, and once on the extracted wires of the ECO stage, which now reads its
extraction back as SPEF and pads only endpoints under a 5 ps margin. The repair's option for that
is in the layout hooks of ``tools/``. The layouts below are all from the release 1.0 netlist
(commit c9fd237's RTL, placement unchanged), built to GDS with ``make gds`` in a scratch work tree,
and timed with ``signoff run --only slack,electrical``.

============================== ======= ====== ====== ======= ============= ============= ==========
Layout                         Tree    Route  ECO    Buffers Flow hold FF  Sign-off hold Sign-off
                               margin  margin margin                                     setup SS
============================== ======= ====== ====== ======= ============= ============= ==========
release 1.0 (run 12)           12      12     12     2,594   +13.9 ps*     +13.4 ps      +31.1 ps
margins 0, 0, 3                0       0      3      997     +6.3 ps       +7.3 ps       +29.8 ps
hold left to the ECO stage     0       none   3      776     +9.1 ps       +8.6 ps       +29.3 ps
and misses only at the ECO     0       none   3      79      +3.1 ps       +2.4 ps       +29.3 ps
and a 5 ps ECO margin          0       none   5      120     +5.1 ps       +3.5 ps       +29.3 ps
============================== ======= ====== ====== ======= ============= ============= ==========

\* as the ECO stage of release 1.0 printed it, with an extraction that its timer may not have
read. The other rows time an extraction read back as SPEF.

The last row is the flow as committed: 52 buffers at the tree stage, 4 from setup repair at
routing and 64 at the ECO stage. Sign-off's hold came 0.5 to 1.6 ps under the ECO stage's own
figure over these runs, which the 5 ps margin covers. Setup at SS came 1.8 ps under release 1.0's.
Freeing the kit's HB delay
cells for the repair was also tried with the margins of the second row: it used 1,016 HB1xp67 and
7 HB2xp67 in place of the buffers, no fewer cells, and was dropped.

::

  eco_start: fast setup WNS 178.3 ps, TNS 0.0 ps, hold WNS -2.6 ps, TNS -5.8 ps
  eco: 1 kinds of miss on the extracted database
  eco: fast setup WNS 178.3 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps
  PASS  electrical   13 of 13 items passed, 340 s
  PASS  slack        36 of 36 items passed, 327 s
  figures: period_ns=0.94118 setup_slack_ns=0.029298 hold_slack_ns=0.003482

.. image:: img/13-final.png
   :width: 45%

Not run on these layouts: the other sign-off checks. The clock tree is the same as release 1.0's
up to the hold buffers. The release 1.1 layout, which also carries the clock gates, is judged in
whole by its own run.
