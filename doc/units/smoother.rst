Smoother and block scheduler
============================

``pnt_smoother`` turns the three crossover correlations of every block into
band phases. Each crossover has its own phase-and-step Kalman filter, whose
third state element is the phase one block back, so an ordinary update gives
the one-block-lag smoothed phase directly. The three lag phases are summed
into the band phases θ1 to θ3, which the CORDIC turns into rotator
coefficients. The same module holds the block scheduler, which is the only
user of the CORDIC and which starts the output of each block. The bit-exact
model is ``model/kalman.py`` (class ``Smoother``).

The RTL is split into ``pnt_smoother`` (scheduler, CORDIC control,
measurements and status), ``pnt_smoother_filter`` (state of the three filters
and the update sequence), ``pnt_smoother_multiplier`` and
``pnt_smoother_divider``.

Ports
-----

=============================  =====  =================================================================
port                           dir    meaning
=============================  =====  =================================================================
``clk``, ``rst``               in     core_clk and its synchronous reset, active high
``scan_en``                    in     test enable of the clock gates
``in_valid``, ``in_last``      in     aligner bin strobe and bin 511 marker
``in_first``                   in     level, the first block after lock
``in_abort``                   in     not used (a cut block never reaches time 0, see below)
``locked``                     in     aligner lock
``in_block[5:0]``              in     block tag, sampled at time 0
``xc_done[2:0]``               in     checked by an assertion to have come by cycle 8
``xc_re``, ``xc_im``           in     correlations, 26-bit signed, valid from cycle 8
``xc_count``                   in     bins used by each correlation
``cordic_start``               out    one-cycle pulse, registered
``cordic_mode``                out    0 vectoring, 1 rotation, registered
``cordic_re``, ``cordic_im``   out    ``xc_re``/``xc_im`` of the crossover being vectored
``cordic_angle[15:0]``         out    θb[23:8] of the band being rotated
``cordic_done`` and results    in     from ``pnt_cordic``
``cfg_n0``, ``cfg_floor``,     in     settings, switched by the register file at time 0
``cfg_q_phase``,
``cfg_q_step``
``coef_load[3:1]``             out    pulse in the cycle of the rotation's ``done``
``rd_start``                   out    pulse, start of the output of one block
``rd_slot[1:0]``               out    ``rd_block[1:0]``
``rd_block[5:0]``              out    tag of the block being output, from ``rd_start`` on
``evt_t0``                     out    pulse at time 0 of every block taken
``output_idle``                out    no schedule running and no block being output
``st_phase``                   out    lag phase of each crossover, 24 bits
``st_angle``, ``st_mag``,      out    last vectoring results of each crossover
``st_shift``
``st_theta[3:1]``              out    band phases, 24 bits
``st_skipped[2:0]``            out    the last measurement of the crossover was skipped
=============================  =====  =================================================================

Block schedule
--------------

Time 0 is the cycle in which ``in_valid``, ``in_last`` and ``locked`` are all
high, which is the aligner's bin 511. The schedule then runs on a counter of
cycles after time 0 and always completes, whatever happens to the lock. A
block end that comes while a schedule is still running is ignored. The
aligner cannot produce one, because blocks are 512 cycles apart.

===========  ============================================================
cycle        event
===========  ============================================================
0            ``evt_t0``; block tag taken; restart of all filters if ``in_first``
8, 28, 48    ``cordic_start``, vectoring of crossovers 0, 1, 2
28, 48, 68   vectoring results and skip flag of crossover 0, 1, 2 captured
28..75       update of crossover 0, ending with θ1
76..123      update of crossover 1, ending with θ2
124..171     update of crossover 2, ending with θ3
76, 124,     ``cordic_start``, rotation of bands 1, 2, 3 by θb[23:8]
172
96, 144,     ``coef_load[1]``, ``[2]``, ``[3]`` with the ``done`` of that rotation
192
245          ``rd_start`` for the block before, if it is due
===========  ============================================================

``rd_start`` comes at LATENCY - ALIGN_LATENCY - (BUFFER_LATENCY +
ROTATOR_LATENCY + OUTPUT_LATENCY) = 255 - 10 = 245, so the first bin of the
block reaches the pins 255 cycles after time 0, which is 256 cycles after the
FIFO read of bin 511. The correlations are read straight from the correlators
at cycle 8 and not registered first, because they only become valid in that
cycle. The CORDIC's ``done`` is expected exactly 20 cycles after each start,
and an assertion fires on a ``done`` at any other time. Another assertion
fires when a vectoring pass starts before its correlator has pulsed
``xc_done`` for the block.

Output rules
~~~~~~~~~~~~

The update with the measurement of block m gives the lag phase of block m-1,
so block m-1 is output from the schedule of block m. At time 0 of block m a
read of block m-1 is due unless ``in_first`` is high. Block m0, the first after
lock, restarts the filters and is not preceded by any output. A block cut by
``in_abort`` never reaches time 0, and the next block taken is again a first
block, so neither the cut block nor the one before it is output.

``output_idle`` is low from the cycle after time 0 to cycle 245 and, after a
``rd_start``, for 521 more cycles (BUFFER_LATENCY + ROTATOR_LATENCY +
OUTPUT_LATENCY + 511), which ends with the last bin of the block at the pins.

Filter state and formats
------------------------

All phases are fractions of a turn. Variances are in units of 2\ :sup:`-36`
turn², so 2\ :sup:`32` - 1 stands for 0.0625 turn² (0.25 turn rms).

==============  ================  ===========================================
name            format            meaning
==============  ================  ===========================================
p               unsigned 24 bits  phase at block n, LSB 2\ :sup:`-24` turn
w               signed 24 bits    phase step per block, same LSB, wraps
pl              unsigned 24 bits  phase at block n-1 (lag phase)
P00             unsigned 32 bits  variance of p
P01             signed 32 bits    covariance of p and w
P11             unsigned 32 bits  variance of w
K0, K1, K2      signed 25 bits    gains, 1.0 = 2\ :sup:`23`
==============  ================  ===========================================

The covariance terms of pl are not kept, because the prediction overwrites
them from P00 and P01 before each update. At a restart every filter is set to
p = w = pl = 0, P00 = 2\ :sup:`31` (0.031 turn², 0.18 turn rms),
P01 = 0 and P11 = 2\ :sup:`24` (0.016 turn per block rms). The first update
then takes its measurement with a gain close to 1. The same values are loaded
by reset.

Settings
--------

The CORDIC gain K = 1.64676 is folded into NOISE_N0 and MAG_FLOOR, so the
hardware never divides by it.

=========  ===========  ==========================================================  =================
register   reset value  meaning and unit                                            reset in units
=========  ===========  ==========================================================  =================
NOISE_N0   0x0002AB6D   N0 · K · 2\ :sup:`18`, where N0 is in turn² times \|C\|      16 LSB² per bin
MAG_FLOOR  0x00000400   \|C\| · K at and under which a measurement is skipped        \|C\| = 622
Q_PHASE    0x00096FEB   phase walk variance per block, 2\ :sup:`-36` turn²           0.003 turn rms
Q_STEP     0x00000100   step walk variance per block, 2\ :sup:`-36` turn²            6.1e-5 turn rms
=========  ===========  ==========================================================  =================

\|C\| is in units of the correlator's sum of conj(a)·b over 10-bit bins. For
crossover bins of equal amplitude A with complex noise of power σ² per bin,
the angle of the correlation has a variance of about σ² / \|C\| rad², so
N0 = σ² / (4π²) turn² and NOISE_N0 = σ² · K · 2\ :sup:`18` / (4π²). The reset
value is that of σ² = 16 LSB², 4 LSB rms of noise on each bin.

Worked example. A crossover tone of amplitude 128 at phase 0 in both bands
gives \|C\| = 32 · 128² = 524288. Vectoring returns angle 0, mag = 215845 and
shift 5. The skip test sees (215845 · 2\ :sup:`7`) >> 5 = 863380, far above
MAG_FLOOR. With the reset NOISE_N0, R = 53121, or 7.7e-7 turn² (0.00088 turn
rms). With the reset Q_PHASE and Q_STEP the filter settles at a predicted
P00 of 682488, S = P00 + R = 735609 and K0 = 7782835 / 2\ :sup:`23` = 0.93.

Settings at the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

``Q_PHASE``, ``Q_STEP`` and the phase step w are all per block, and a block
is 512 ``core_clk`` cycles: 481.9 ns at 1.0625 GHz and 431.2 ns at
1.1875 GHz, a ratio of 17/19. The LO noise is a process in time, so the same
LOs need different settings at the two grades. A random-walk phase adds
variance in proportion to time, so ``Q_PHASE`` scales with the block time,
by 17/19. A random-walk frequency adds frequency variance in proportion to
time, and the step is that frequency times the block time, so ``Q_STEP``
scales by (17/19)\ :sup:`3` = 0.716. A constant frequency offset gives a
step w that is 17/19 as large at the faster grade.

=========  ===================================  ===================================
register   1.0625 GHz (reset value)             1.1875 GHz, same LO noise
=========  ===================================  ===================================
Q_PHASE    0x00096FEB, 0.0030 turn rms          0x0008719C, 0.0028 turn rms
Q_STEP     0x00000100, 6.1e-5 turn rms          0x000000B7, 5.2e-5 turn rms
=========  ===================================  ===================================

The reset values are kept at both grades, on purpose. One netlist serves
both grades and cannot tell which clock it runs on, and the reset values are
only a starting point that software replaces with settings worked out from
its own LO noise figures, as in the table. At the faster grade they assume
12% more phase-walk variance and 40% more step-walk variance per block than
the same LOs give, which moves the filter little. In the worked example
above, iterating the prediction and correction in floating point gives a
steady-state K0 of 0.928 and K1 of 0.0187 with the reset values, and 0.920
and 0.0166 with the scaled ones, so the smoothed phase follows the
measurements slightly more closely than it needs to.

Update
------

The update of one crossover follows these equations in this order. Every
division rounds down, ``>>`` is an arithmetic shift, ``clamp_u32`` limits to
[0, 2\ :sup:`32` - 1] and ``clamp_sN`` to the signed N-bit range. Sums are
formed exactly before they are clamped.

Skip rule, evaluated when the vectoring results are captured::

  M    = (mag << 7) >> shift                     (\|C\| · K)
  skip = count == 0  or  mag < 2^17  or  M <= max(MAG_FLOOR, 1)

A nonzero correlation is normalized to at least 2\ :sup:`17` before the
micro-rotations, so its magnitude is never under 2\ :sup:`17`. A zero
correlation has mag = 0 and is always skipped, so neither division below ever
sees a zero divisor.

Prediction::

  P02' = clamp_s33(P00 + P01)
  P00' = clamp_u32(P00 + 2·P01 + P11 + Q_PHASE)
  P01' = clamp_s32(P01 + P11)
  P11' = clamp_u32(P11 + Q_STEP)
  pl'  = p
  p'   = (p + w) mod 2^24
  y    = ((angle << 8) - p') mod 2^24, read as signed 24 bits

Reading the innovation y as a signed number takes it modulo one turn, which
unwraps the phase: a measurement at 0.49 turn after a prediction of -0.49 turn
is an innovation of -0.02 turn.

Measurement variance R = N0 / \|C\|. With ln the leading zeros of NOISE_N0 in
32 bits and n the normalized NOISE_N0 << ln::

  q = (n << 9) / mag                             (fits 24 bits since mag >= 2^17)
  e = shift + 2 - ln
  R = min(q << e, 2^32 - 1)  if e >= 0,  else q >> -e
  R = 0                      if NOISE_N0 == 0

Gains, with a single division by the normalized innovation variance::

  S  = min(max(P00' + R, 1), 2^32 - 1)
  ls = leading zeros of S in 32 bits
  g  = (2^55 - 1) / (S << ls)                    (2^23 <= g < 2^24)
  K0 = clamp_s25((P00' · g) >> (32 - ls))
  K1 = clamp_s25((P01' · g) >> (32 - ls))
  K2 = clamp_s25((P02' · g) >> (32 - ls))

A skipped measurement sets K0 = K1 = K2 = 0, and the update below then leaves
the prediction as it is.

Correction, where round(x) = (x + 2^22) >> 23::

  p   = (p' + round(K0 · y)) mod 2^24
  w   = (w + round(K1 · y)) mod 2^24
  pl  = (pl' + round(K2 · y)) mod 2^24
  P00 = clamp_u32(P00' - round(K0 · P00'))
  P01 = clamp_s32(P01' - round(K0 · P01'))
  P11 = clamp_u32(P11' - round(K1 · P01'))

Band phases, modulo 2\ :sup:`24`, each written at the end of its update::

  θ1 = pl(0),  θ2 = θ1 + pl(1),  θ3 = θ2 + pl(2)

Update sequence
---------------

The three updates run one after another on one datapath: an adder of 36 bits
with carry in and output clamps, a multiplier of 25 by 33 bits with four
cycles from operands to product, and a radix-4 restoring divider that gives
24 quotient bits in 12 cycles. The state of all three crossovers is kept in
registers. An update takes 48 steps, step 0 being cycle 28 + 48k of the
schedule. An assertion checks that an update starts only in the last step of
the one before, and another that the divider is never started while busy.

=======  =======================================  ===========================
step     adder                                     multiplier, divider, other
=======  =======================================  ===========================
0        P00 + P01
1        P01 + P11                                 divide n << 9 by mag
2        (P00 + P01) + (P01 + P11)                 exponent e
3        P00' = ... + Q_PHASE
4        P11' = P11 + Q_STEP                       P01', P02' clamped
5        p' = p + w                                pl' = p
6        y = (angle << 8) - p'
14                                                 R from the quotient
15       S = P00' + R
16                                                 ls
17                                                 S << ls
18                                                 divide 2\ :sup:`55` - 1 by S << ls
31..33                                             P00' · g, P01' · g, P02' · g
35..37                                             K0, K1, K2
36..38                                             K0 · y, K1 · y, K2 · y
39..41                                             K0 · P00', K0 · P01', K1 · P01'
40..42   p, w, pl corrected
43..45   P00, P01, P11 corrected
46       θ of the band
=======  =======================================  ===========================

Step 47 is free. θ of update k is written in step 46, which is cycle
74 + 48k, in time for the rotation that starts at 76 + 48k. NOISE_N0 is
normalized in two register stages at the start of each update, in the cycle
of the start and in step 0, so it is ready for the divider in step 1. The
register file switches the setting only between time 0 and cycle 3, and never
while unlocked with a schedule running, so every update of a block sees one
value. Rounding of the corrections is done with
the adder's carry in: a product that is subtracted is complemented, and the
carry is then the inverted rounding bit.

Clock gating
------------

Almost every register of the filter and the scheduler takes a new value in a
few cycles of each 512-cycle block, so each group of registers that loads
under one condition is clocked through its own ``pnt_clock_gate``. The gate's
enable is exactly that load condition, together with the reset or restart
where the group has one, and the registers behind it have no load condition
of their own. ``scan_en`` opens every gate for scan shift. The load shares
below are those of the sustained workload, with three updates per block.

==============================  =====  =========================================  ============
registers                       bits   gate enable                                loads
==============================  =====  =========================================  ============
p of crossover k                24     reset, restart, steps 5 and 40 of k        2 of 512
w of crossover k                24     reset, restart, step 41 of k               1 of 512
pl of crossover k               24     reset, restart, steps 5 and 42 of k        2 of 512
P00 of crossover k              32     reset, restart, steps 3 and 43 of k        2 of 512
P01 of crossover k              32     reset, restart, steps 4 and 44 of k        2 of 512
P11 of crossover k              32     reset, restart, steps 4 and 45 of k        2 of 512
θ of band k + 1                 24     reset, step 46 of k                        1 of 512
each temporary of an update     11-43  its own step                               3 of 512
NOISE_N0 register, zero, shift  38     update start                               3 of 512
normalized NOISE_N0             32     step 0                                     3 of 512
multiplier, one gate per stage  341    a multiply's operands in that stage        27 of 512
divider remainder and quotient  56     divider start or busy                      up to 78 of 512
divider divisor and triple      66     divider start                              up to 6 of 512
measurements of crossover k     42     reset, end of the vectoring pass of k      1 of 512
output tags and output_due      13     reset, time 0                              1 of 512
==============================  =====  =========================================  ============

The 12 temporaries are grouped by the step that writes them: the variance
exponent shares the gate of the covariance sum, the skip flag that of the
cross covariance, and the gain shift that of S's leading zeros. The
multiplier carries a valid bit beside each of its first three stages, so a
stage is only clocked when a multiply's operands reach it, and a product
then stays in place until the next multiply. Nothing reads the product in
any other step.

An enable stuck at 0 freezes its group, and the next update then gives a
wrong lag phase or band phase. An enable stuck at 1 loads the group in steps
that are meant to hold it. For the filter state of the other two crossovers
and most temporaries the following steps read the wrong value, so it shows at
the outputs. For eleven gates it does not: the four multiplier stages, the
two NOISE_N0 stages and the temporaries ``variance_sum``, ``lag_covariance``,
``measurement_variance``, ``total_shift`` and ``total_normal``. Each of these
is read in exactly one step after its load, or its input does not move
between its load and its last read, so the extra loads write a value that
nothing reads or the value it already holds. Those faults show only in the
count of gated clock edges over a run. The existing vectors reach every
gate, since each block runs all three updates, and the checks of the lag
phases, band phases and skip flags at cycle 200 see the other faults, together
with a block after a restart and a block after a reset.

Verification
------------

``make -C tests/unit/smoother`` writes vectors with ``gen_vectors.py`` and runs
``pnt_smoother_tb`` in the simulator and in Verilator, and then a fault run
(``+fault``, one expected lag phase off by one LSB) that must fail. The testbench drives
the smoother together with the real ``pnt_cordic``, so the vectoring results
come from the CORDIC RTL and the expected results from ``model/cordic.py``
and ``model/kalman.py``. For each of several hundred blocks it checks, in
every cycle, the CORDIC starts and their inputs, ``coef_load``, ``rd_start``
with its tag and slot, ``evt_t0`` and ``output_idle``, and at cycle 200 the
three lag phases, the three band phases and the skip flags. The blocks
include lock losses between blocks and inside a block, first blocks after
lock, zero correlations, correlations under the floor, zero bin counts,
settings changes including NOISE_N0 = 0, MAG_FLOOR = 0 and saturating values
of Q_PHASE and Q_STEP, phases that wrap across half a turn, and block ends
while unlocked or without ``in_valid``, which must be ignored. The case
``zero_count`` puts strong correlations behind a bin count of 0, which must be
skipped all the same, and every run checks that a count of 0 is flagged
skipped. The bench also counts each clock gate's edges against the loads per
block given above, and ``make gates`` holds single gates open or shut, each of
which must fail the bench.

A netlist from synthesis of the unit alone also passes the same testbench in
the simulator, with the kit's cell models.

Synthesis
---------

``pnt_smoother`` was synthesized alone at the slow corner (SS, LVT and RVT
cells) for a size and timing estimate. At the core clock of 941 ps it takes
about 9,700 cells, of which 1,643 are registers, against 5,000 in the plan.
The registers are the state of three filters (504 bits), measurements and band
phases (198), the temporaries of an update, and the multiplier's four pipeline
stages (341). Built against a 740 ps clock, so that each stage holds about
640 ps of logic, it still closes by the synthesis estimate of the layout, with
10,200 cells. The longest stages are the normalizing shift of S, the first
stage of the multiplier and the shift that forms R, each near 650 ps of logic.

========================  ========  ==============
part                      cells     share
========================  ========  ==============
filter datapath, state    5,351     55%
multiplier                2,576     27%
divider                   895       9%
scheduler, measurements   845       9%
========================  ========  ==============

