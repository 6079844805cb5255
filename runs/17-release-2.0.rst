Run 17: release 2.0, one layout at 1.0625 and 1.1875 GHz
=========================================================

Release 2.0 is a new implementation of the release 1.2 function that is signed off at two speed
grades on one layout: 1.0625 GHz (``signoff/pnt.toml``) and 1.1875 GHz (``signoff/pnt_fast.toml``,
842.1 ps for ``core_clk`` and the forwarded clocks). It keeps release 1.2's outline and every pin.
It was built from a fresh clone of commit 93910ba with ``build/`` linked to an empty folder:
``make signoff SIGNOFF_ARGS=--record`` synthesized the RTL, laid it out at the faster grade, signed
it off at both grades and recorded the figures (commit 51a90a0). The own power check stopped on
cell names that it did not know (fixed in 98f4203, which changes no stage input), so the own checks
were run again on that layout. The release bars and the hand-off then ran on the same layout. The final DEF
(SHA-256 ``eb832958...``) equals the one of the working tree on which the DRC draws ran.

Release 1.2 itself still builds: from a fresh clone of 5a21658, ``make eco_gds`` gave run 16's
ECO final DEF byte for byte (SHA-256 ``66298cc0...``) in 10 min 20 s.

The wall at 842.1 ps
--------------------

The release 1.2 RTL was first placed with the faster grade's constraints, scan flops, OCV and
uncertainty in and ideal clocks (``scripts/timing_wall.tcl`` on the placed database). It missed by
21.9 ps on one register only, and 231 endpoints had less than 5% of the period in hand::

  worst slack -21.9 ps, 231 endpoints under 42.0 ps in 45 registers
     44  u_smoother        32 of them the divider remainder, -21.9 ps, launch 125 ps (SDFHx1_L)
     37  g_rotator[3]      products from g_buffer[3].out_sob, +8.2 ps, 713 ps of data, 25 cells
     33  g_rotator[2]      products from g_buffer[2].out_bin, +6.7 ps, launch 143 ps, 27 ps of wire
     32  g_rotator[1]      products from next_cos, +4.6 ps, 688 ps of data, 27 cells
     25  u_cordic          y from held_shift, +10.1 ps, 722 ps of data
     57  g_xcorr[0..2]     d_power and e_qq/e_ii/e_iq/e_qi products, +6.6 ps and up
      3  g_buffer[2]       out_bin from the core reset synchronizer, +23.9 ps

Laid out by the unchanged flow, that RTL signed off at 842.1 ps with +25.1 ps of setup and +2.7 ps
of hold, and the routed wall (sign-off SPEF, propagated clocks) was led by the rotators::

  worst slack 24.9 ps, 92 endpoints under 42.0 ps in 29 registers
     49  g_rotator[1..3]   products from next_sin/live_cos, +24.9 ps, launch 70-104 ps
     26  g_xcorr[0..2]     products from the store's read data, +25.4 ps
     10  u_cordic          angle, x, z from iteration, +30.7 ps
      7  u_smoother        multiplier partials and divider remainder, +35.2 ps

The classes and what was done with each:

=============================== ========================================== =========================================
Class                           Cause                                      Fix
=============================== ========================================== =========================================
Rotator products                the buffer's start of block selects the    operand stage: bin and selected pair
                                coefficient pair ahead of a 16 x 12        registered, ``ROTATOR_LATENCY`` 3, the
                                multiply, from late gated registers        buffers read one cycle earlier (514fffa)
Divider remainder               radix-4 step: three 35-bit trial           none in RTL: two divides of 24 cycles
                                subtractions and a four-way select in      would make an update 72 cycles and end
                                one loop                                   the last rotation at 264, after the
                                                                           read start; the repair closes it
Correlator products, CORDIC y   one multiply or one add and shift in a     none in RTL: the accumulate stays one
                                cycle, the loop the schedule relies on     cycle and the passes stay 20 cycles;
                                                                           met with 25 ps or more routed
Scan flop clock-to-output       SDFHx1 launching into wide fan-out         sizing by the repair, as before
Gated coefficient registers     the rotator's live pair behind its gate    gone from the path with the operand stage
Port buffer                     the tree stage's repair removed the        port buffers held against removal
                                buffer of ``apb_paddr[8]``, which          (9a23861)
                                electrical failed
Hold buffers                    a 5 ps margin in the ECO stage put 165     3 ps margin: 38 added, 243 in all
                                buffers on scan links, 367 in all          (1910e6e)
=============================== ========================================== =========================================

With the operand stage, placement at 842.1 ps has +11.0 ps and 89 endpoints under 42 ps (from
-21.9 ps and 231), and the tree stage before its repair -2.9 ps (from -22.8 ps). The stage was
reviewed before this layout (``doc/design_review.rst``, P-1 to P-8). The serial chain's cycle
budget is in the plan: 279 cycles against 288 with no overlap, 256 as scheduled.

Sign-off
--------

=============================================== ============ ======================================
Step                                            Time         Result
=============================================== ============ ======================================
``make signoff SIGNOFF_ARGS=--record`` (RTL to  43 min 32 s  pnt: SIGNOFF PASS, 28 checks;
GDS, both configurations, own checks)                        pnt_fast: SIGNOFF OPEN, 24 passed, 4
                                                             open (the locked bench's lock_lost
                                                             sweep, below)
``make signoff-own-grades`` again (11c566e)     4 min 54 s   every own check passes at both grades
``signoff run signoff/pnt_fast.toml --release`` 17 min 9 s   SIGNOFF FAIL: 25 passed (record 18 of
                                                             18); bench, coverage, mutants and
                                                             gatesim fail on lock_lost, as the
                                                             release bars admit no open item
``signoff run signoff/pnt.toml --release``      18 min 56 s  SIGNOFF PASS, 29 checks (record 18 of
                                                             18)
``make handoff``                                4 min 9 s    every view check passed, and failed on
                                                             its spoiled input; LEF byte for byte
                                                             that of release 1.2
=============================================== ============ ======================================

The clone was moved from 93910ba to 51a90a0 (the recorded figures) for the release runs and to
11c566e for the own checks and the hand-off; no input of any layout stage changed on the way
(``make gds`` ran nothing). CI (``.ci/run`` with an empty HOME on a fresh clone of 11c566e) passed
10 steps of 10 in 16 min 2 s. Two earlier CI runs failed and were fixed: a run of the lock check
alone judges nothing in a checkout without the lock beside it (now with the design check), and
the floorplan check took the spare flops for flops without scan (now counted apart).

Report lines of the faster grade::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  OPEN  bench        19 of 20 items passed
        fail run/test=lock_lost: BENCH FAIL: lock_lost: cycle 103249: clear sweep: 0 clears before
        the copy, 1 in its cycle, 8 after it; each needs one
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      22 of 24 items passed
  PASS  clocks       40 of 40 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN pnt_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

and of the 1.0625 GHz grade::

  PASS  bench        20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 108 (control): rtl/pnt_smoother.sv:164: 'xc_count[k] == '0' stuck at 0
  SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item of the faster grade is the locked testbench's ``lock_lost`` run. It steps a
clear of ``ERRORS`` bit 20 from APB cycle 3 to 11 after a lane reset and needs one clear before
the cycle in which the fall of lock reaches ``ERRORS``. At 0.94118 ns a periodic status transfer
is open when the lock falls and the copy comes in cycle 6; at 0.8421 ns none is, and the copy comes
in cycle 3 in all nine steps, so no clear can come before it. Every clear's ``ERRORS`` and
``apb_irq`` outcome matched. Coverage, mutants and gate-level simulation of the faster grade need
every bench run to pass, so they stop on the same run; all three pass at 1.0625 GHz on the same
RTL and bench. The four rows are in ``tb/pending``.

Own checks (``make signoff-own-grades``)::

  fast scan_shift PASS 16 chains, 10899 flops, every bit matched
  fast xcheck PASS rtl: 3714 samples after reset, no control output unknown; netlist: the same
  fast clock_report PASS SS: core_clk insertion 282.7 ps (limit 350), skew 48.0 ps (limit 80),
    forwarded insertion 102.4 ps on fwd_clk3 (limit 120); FF: 187.5 ps, 30.4 ps, 66.1 ps
  fast lane_spread PASS SS: 13.2 ps on lane 0 (limit 50); FF: 5.5 ps on lane 3 (limit 50)
  fast vt_share PASS 14.9% SLVT (6679 of 44962 instances), limit 25%
  fast worst_paths PASS func SS setup 27.8 ps; func FF hold 2.1 ps; shift SS setup 83.8 ps;
    hold buffers added by the clock stage 200, by the ECO stage 38, 243 in the final layout (limit 300)
  fast pin_check PASS 399 pins equal
  fast power_report PASS 11.232 mW in standard cells (limit 11.5 mW) and 39.207 mW in SRAMs
  base clock_report, lane_spread, worst_paths PASS with the same figures (func SS setup 83.8 ps)
  base power_report PASS 10.163 mW in standard cells (limit 10.29 mW) and 35.193 mW in SRAMs

Release 1.2 against release 2.0
-------------------------------

=================================== ===================== ===================== =====================
Figure                              Release 1.2 (run 16)  Release 2.0, 1.0625   Release 2.0, 1.1875
                                    at 1.0625 GHz         GHz (run 17)          GHz (run 17)
=================================== ===================== ===================== =====================
Setup at SS, func                   +25.3 ps              +83.8 ps              +27.9 ps
Hold at FF, func                    +3.6 ps               +2.0 ps               +2.0 ps
Setup at SS, shift                  +72.0 ps              +84.4 ps              +84.4 ps
Standard-cell power at SS           9.37 mW               10.16 mW              11.23 mW
  clock network                     2.69 mW               2.81 mW               3.11 mW
  sequential                        3.64 mW               3.99 mW               4.43 mW
  combinational                     3.04 mW               3.37 mW               3.69 mW
Leakage at SS, whole block         1.91 mW               2.04 mW               2.04 mW
SRAMs at SS                         35.2 mW               35.2 mW               39.2 mW
Static drop at SS, worst rail       1.19%                 1.12%                 1.25%
Cells, synthesis / placed           40,009 / 43,788       41,270 / 44,951       the same layout
Cell area                           7,385 um2             7,538 um2
Utilization, final                  54.1%                 54.6%
SLVT share                          9.4%                  14.9%
Hold buffers                        260                   243
core_clk insertion, skew (SS)       280.6, 51.9 ps        282.7, 48.0 ps
Forwarded insertion (SS)            102.8 ps              102.4 ps
Lane spread, SS and FF              14.8, 5.9 ps          13.2, 5.5 ps
Wire length                         284,284 um            290,499 um
Outline, pins                       168.26 x 218.70 um    unchanged, 399 pins equal
Spare cells                         48 clusters of 12,    65 clusters of 10, 1.04%, farthest site
                                    ECO                   19.0 um, placed with the design
=================================== ===================== ===================== =====================

At 1.0625 GHz the worst func setup path is a 600 ps crossing bound, which does not scale with the
period. The energy per block rose by 8.5%, within the 10% that the faster grade's power limit
allows. The sequential class gained 0.35 mW at 1.0625 GHz, most of it the operand stage's 208
registers on the free clock (about 0.25 mW by the plan's rule), and the combinational class
0.33 mW, from the larger and faster cells that the repair used at 842.1 ps (SLVT from 9.4 to 14.9%
of the instances). Threshold recovery on cells with slack was not tried in this release, and the
operand stage's coefficient pair repeats the gated live pair (P-3).

.. image:: img/17-final.png
   :width: 45%

.. image:: img/17-placement.png
   :width: 45%

What was not done or not met
----------------------------

- The faster grade is not signed off: SIGNOFF OPEN, with the locked bench's ``lock_lost`` sweep
  as the only open run, above.
- DRC windows: the default draw and 11 seeded draws of this layout cover 230 of 374 windows
  (61.5%) against 80%, none with a marker (``runs/drc-windows-2.0.txt``, with the map). A draw
  takes about 14 minutes on three cores, the last draws added 5 to 7 windows each, and the draws of
  three earlier layouts of this run were discarded when the layout changed.
- Hold at FF is +2.0 ps, less than release 1.2's +3.6 ps, since the ECO stage's margin is now 3 ps.
- The review's open findings (R-3, R-6, R-7, R-10, R-11, P-3) are listed in
  ``doc/design_review.rst``. Survivor 108 stays (not killable at the pins, the smoother's unit
  test kills it).
