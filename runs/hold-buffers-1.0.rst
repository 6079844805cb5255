Hold buffers of release 1.0
===========================

The release 1.0 layout of ``pnt`` (commit be134ee, run 12) carries 2,594 hold buffers. The clock
tree stage put in 625, routing 419 and the ECO stage 1,550, although the ECO stage's repair
reported only 13 endpoints under its 12 ps margin. We traced every one of them to the stage that
inserted it, the pins it serves and the check that asks for it, and then looked at why the ECO
stage inserted so many.

The trace is ``make hold_trace`` (``scripts/hold_trace.tcl`` and ``scripts/hold_table.py``, commit
1bbb728), run on the stage databases of the release build and the SPEF of its sign-off run::

  make hold_trace hold_trace-eco hold_trace-repair hold_trace-selftest CHECKS_DIR=build/hold-dev/checks \
    REPORTS_DIR=build/hold-dev/reports TRACE_LAYOUT=/var/cache/release-build/pnt \
    TRACE_SIGNOFF=/var/cache/release-build/signoff/pnt

How a buffer is traced
----------------------

The repair names its buffers ``hold`` and a number, and the number runs on from stage to stage
(hold4334 to hold4958 at the tree stage, to hold5378 at routing, to hold6928 at the ECO stage).
A name could still come back after a buffer is removed, so a buffer of the final layout is given
to the earliest stage from which every later database holds a buffer of that name serving at least
one of the same sink pins. In release 1.0 no buffer was removed and no name came back. From each
buffer we follow the output through further buffers and inverters to the sink pins. The inverters
matter because many QN outputs reach the SRAM write data through one.

Each served pin is timed in four sessions, func and shift at SS and FF, one corner a session,
with the sign-off run's SPEF and the constraints as the sign-off reads them. The slack without the
chain is the slack of the worst path through the chain less the delay of the chain's buffers
(each from its input pin to the pin its output reaches), and never more than the pin's own worst
slack. This leaves out the lighter load that the driver would see without the chain, so it is
slightly pessimistic. A buffer is asked for by every session in which one of its pins would fail
without the chain. A buffer that no session asks for was inserted for the repair margin only.

Results
-------

Of the 2,594 buffers, 200 are asked for by a sign-off check and 2,394 serve the margin only::

  hold_trace PASS table: 2594 hold buffers traced, 200 asked for by a sign-off check, 2394 for the repair margin only

With the buffers of one stage and the later stages taken off, nothing fails at all for the ECO
stage's 1,550 (least slack at the served pins +4.8 ps at FF, against +13.4 ps for the release).

=========== ==================== ============================= =======
Stage       Endpoint class       Asked for by                  Buffers
=========== ==================== ============================= =======
clock tree  scan link            func and shift at FF               70
clock tree  scan link            func at FF, or at SS and FF         2
clock tree  scan link            margin only                       357
clock tree  register to register margin only                        44
clock tree  SRAM pin             func and shift at FF               10
clock tree  SRAM pin             margin only                       142
routing     scan link            func and shift at FF               51
routing     scan link            func at FF, or at SS and FF         8
routing     scan link            margin only                       207
routing     register to register margin only                       101
routing     SRAM pin             func and shift at FF                4
routing     SRAM pin             margin only                        48
ECO         scan link            func and shift at FF               50
ECO         scan link            func at FF, or at SS and FF         5
ECO         scan link            margin only                     1,053
ECO         register to register margin only                       293
ECO         SRAM pin             margin only                       149
=========== ==================== ============================= =======

No buffer serves an output port or a clock gate enable. The SRAM rows include the logic inputs
just ahead of the SRAM address and write data pins. The 15 buffers asked for by func alone sit on
the chain heads, from ``scan_in`` to the first flop's SI, where func gives the port a minimum input
delay of 0 and shift 5 ns.

The served pins (2,497 in all) have this hold slack with their chains in place, in ps:

======== ===== ====== ======== ======== ======================= ==============
Session  Least Median Under 20 Under 25 Under 0 without chain   Buffers asked
======== ===== ====== ======== ======== ======================= ==============
func SS  52.4  86.1   0        0        1                       3
func FF  18.2  30.3   12       248      82                      200
shift SS 52.4  86.2   0        0        0                       0
shift FF 18.3  30.3   10       246      75                      185
======== ===== ====== ======== ======== ======================= ==============

Most of the buffers sit on scan links, QN straight to SI. Their nominal skew is about 0, but the
constraints derate the clock by 5% each way, and the sign-off credits that back only on the part of
the tree that the two flops share. The chains are stitched by location after global placement,
before the tree exists, so 4,569 of the 10,668 links join flops on two different clock leaves.
Nearly every buffered link is one of them (FF, sign-off SPEF, medians):

====================== ====== ======== ============ =========== ============
Scan links             Count  Distance Nominal skew Timed skew  Timed, 10%
====================== ====== ======== ============ =========== ============
buffered, one leaf     5      1.1 um   0.0 ps       -0.5 ps     -1.0 ps
buffered, two leaves   1,501  2.0 um   -0.7 ps      -10.5 ps    -18.1 ps
unbuffered, one leaf   6,094  1.4 um   0.0 ps       -0.5 ps     -1.1 ps
unbuffered, two leaves 3,068  2.8 um   0.1 ps       -4.3 ps     -8.6 ps
====================== ====== ======== ============ =========== ============

Skew here is the launch clock less the capture clock, so a negative figure asks for data delay.
The timed skew takes the early launch and late capture arrivals and adds the reconvergence credit
at the point where the two clock paths part.

Why the ECO stage inserted 1,550
--------------------------------

Two things came together. First, the ECO stage's repair ran on a false trigger. ``flow/eco.tcl``
counted misses right after ``extract_parasitics``, and the router's timer sees an extraction only
once it is read back as SPEF, so the count was taken with no wires (hold -23.8 ps at SS and
-18.1 ps at FF, at the chain heads behind ``scan_in``). The same database with the extraction read
back has no endpoint under 0 in either mode or corner, so the repair would not have run:

============================== ====== ====== ====== ======= ======= =======
Finish database, func          WNS    < 0 ps < 8 ps < 12 ps < 14 ps < 20 ps
============================== ====== ====== ====== ======= ======= =======
no wires (what eco_start saw)  -18.1  18     76     261     638     2,874
extraction read back, FF       6.9    0      1      13      125     1,590
extraction read back, SS       14.7   0      0      0       0       1
global-route estimate, FF      12.0   0      0      0       108     1,430
============================== ====== ====== ====== ======= ======= =======

Shift gives 11 endpoints under 12 ps at FF, with a WNS of 10.8 ps. Holding ``scan_en`` or leaving
it free changes none of these counts, and the ECO stage's repair with it held inserts the same
1,550 buffers.

Second, once it runs, the router's hold repair keeps slack in hand at endpoints that already meet
its margin. The ECO's buffers serve 1,635 endpoints whose FF slack before the ECO was 10.8 to
46.7 ps (median 18.5 ps). Only 11 of them were under 12 ps. The padding grows with the margin, as
the repair run again on the finish database shows (``make hold_trace-repair``, nothing written
back):

===================================================== ====== ===== ===== =====
Hold repair on the finish database, margin             12 ps  8 ps  4 ps  0 ps
===================================================== ====== ===== ===== =====
plain repair, padding endpoints that meet the margin  1,549  684   90    5
ECO hook, padding only endpoints under the margin     11
===================================================== ====== ===== ===== =====

The ECO stage itself inserted 1,550. The hook at 3 ps inserts none. The lines of these runs::

  eco_start: fast setup WNS 176.9 ps, TNS 0.0 ps, hold WNS -18.1 ps, TNS -106.0 ps
  eco: 2 kinds of miss on the extracted database
  hold_trace PASS padded repair at a 12 ps hold margin: 1549 hold buffers, hold WNS 33.0 ps slow, 13.9 ps fast
  hold_trace PASS under repair at a 12 ps hold margin: 11 hold buffers, hold WNS 28.7 ps slow, 12.0 ps fast
  hold_trace PASS under repair at a 3 ps hold margin: 0 hold buffers, hold WNS 14.7 ps slow, 6.9 ps fast

The first two are the ECO stage's own log of release 1.0. The tree and routing stages
padded the same way (514 endpoints found and 617 buffers, 55 found and 408 buffers).

The margin is far above the gap it has to cover. On the final layout the sign-off's slack less the
flow's, over the 651 endpoints under 20 ps at FF, is -0.5 ps at the median and -2.8 ps at the
least. The global-route estimate that routing repaired on reads 0.2 ps more hold slack than the
extraction at the median (19,194 endpoints), and 0.6 ps on the ECO's endpoints, so it is not the
cause.

Fixes
-----

We tried each change on copies of the release flow in ``build/``, from the release placement, with
the router on 4 threads. The copy without changes wrote the release final DEF byte for byte. Hold
is timed on our own extraction read back as SPEF, one corner a session, which came out equal to the
flow's own figure on the release layout. The sign-off's reads 0.5 ps lower at the median and
2.8 ps lower at worst.

=============================================================== ======= ======= ======= ========
Flow change                                                     Buffers Hold FF Hold SS Setup SS
=============================================================== ======= ======= ======= ========
release flow                                                    2,594   13.9    33.0    21.6
A: the ECO counts misses on the extraction read back            1,044   6.3     14.4    21.5
B: A, and every repair pads only endpoints under 12 ps          559     1.9     14.4    22.3
C: B at a 4 ps margin in every stage                            124     4.0     14.4    21.8
D: C, and chains restitched leaf by leaf after the tree         20      4.2     13.7    17.0
E: A, misses only at the tree, none at routing, 3 ps at the ECO 65      3.1     8.8     22.3
F: E, and chains restitched leaf by leaf after the tree         11      3.6     13.4    19.7
G: E, and the HB delay cells allowed                            74      3.1     9.2     19.6
H: the release flow with chains restitched leaf by leaf         983     14.9    34.0    25.5
=============================================================== ======= ======= ======= ========

Figures are in ps. In B to G every hold repair pads only endpoints under its margin. In E to G the
tree stage mends misses only, routing repairs no hold beyond what its setup repair mends, and the
ECO stage repairs whenever hold is under its 3 ps margin.
Setup is the flow's own figure at the slow corner. From these runs we propose the following, in
order of effect.

1. The ECO stage should count misses on its extraction read back as SPEF. On its own this removes
   all 1,550 ECO buffers and leaves +6.3 ps at FF (A). The risk is small, since no endpoint of the
   finish database misses.
2. Hold should be padded only at endpoints under the margin, and the margin should cover the
   measured gap of 2.8 ps, not 12 ps. At 3 ps the worst gap still leaves the sign-off above 0, and
   the count falls to a few dozen (E). Below 3 ps the gap could take the whole slack. Run 13
   measured +2.4 ps at sign-off with a 3 ps margin and +3.5 ps with 5 ps.
3. Hold should be repaired once, on the extracted wires of the ECO stage, with only misses mended
   at the tree stage. The margin on placement and global-route estimates buys nothing that lasts.
   B shows it, where routing met 12 ps on its estimate and the extraction then read 1.9 ps.
4. The chains should be restitched after the tree so that neighbours share a clock leaf. This
   leaves 526 links across leaves instead of 4,569 and takes the count from 65 to 11 (F against
   E), or from 2,594 to 983 in the release flow (H). It costs about 1% of wire (308,500 um against
   305,100 um) and 2.6 ps of setup at SS. The scan chain file and the scan shift check must follow
   the new order.
5. The HB delay cells barred by the ``*xp*`` pattern bring nothing here. Almost every endpoint
   needs a few ps, which one BUFx2 gives, and with them allowed the count rose from 65 to 74 while
   SS setup fell by 2.7 ps (G against E).
6. ``scan_en`` free during repair costs nothing, since every scan link is timed the same in both
   modes. The only mode-specific asks are the 15 chain-head buffers that func's 0 ns minimum input
   delay on ``scan_in`` needs. A hold exception from ``scan_in`` in func, whose chain heads
   ``scan_en`` deselects, would save them, but it would need its own written reason and gains little.

Items 1 to 3 have since been taken into the flow, as the record of run 13 (hold repaired once,
on extracted wires) describes.

What was not run
----------------

No sign-off run was made on any trial layout, so the trial hold figures rest on our own extraction
and the measured gap to the sign-off's. The scan shift check was not run on the restitched trials,
whose chain file no longer matches. The trial copies of the flow and the restitching script were
kept in ``build/`` only. Hold at SS is no concern in any of these runs.
