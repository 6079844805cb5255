CORDIC
======

``pnt_cordic`` is the one CORDIC of the block. The smoother uses it three
times per block in vectoring mode, to turn each crossover correlation into an
angle and a magnitude, and three times in rotation mode, to turn each band
phase into the rotator coefficients. It does one micro-rotation per cycle on a
single shared datapath, and a pass takes 20 cycles from ``start`` to ``done``
in either mode. The bit-exact model is ``model/cordic.py`` (``vector`` and
``rotate``), and everything below is written so that the model and the RTL
agree on every bit.

Ports
-----

===================  =========  ===============================================
port                 direction  meaning
===================  =========  ===============================================
``clk``              in         core_clk
``rst``              in         synchronous reset, active high
``scan_en``          in         test enable of the clock gates
``start``            in         begin a pass, one-cycle pulse
``mode``             in         0 vectoring, 1 rotation, sampled with ``start``
``vec_re[25:0]``     in         real part of the correlation, signed
``vec_im[25:0]``     in         imaginary part of the correlation, signed
``rot_angle[15:0]``  in         angle to rotate by, fraction of a turn
``done``             out        one-cycle pulse, 20 cycles after ``start``
``angle[15:0]``      out        vectoring angle, fraction of a turn
``mag[19:0]``        out        vectoring magnitude, unsigned, includes the gain
``shift[4:0]``       out        normalization shift of the vectoring input
``cos_out``          out        cosine, signed ``COEF_WIDTH`` bits
``sin_out``          out        sine, signed ``COEF_WIDTH`` bits
===================  =========  ===============================================

Timing
------

If ``start`` is asserted in cycle 0, ``done`` is asserted in cycle 20 and the
results are on the outputs from that cycle. A vectoring pass loads ``angle``,
``mag`` and ``shift`` and leaves ``cos_out`` and ``sin_out`` alone, and a
rotation pass does the opposite, so each set of results holds until the next
pass of its own mode ends. After reset every output is 0.

``mode``, ``vec_re``, ``vec_im`` and ``rot_angle`` are sampled at the end of
the start cycle, and the leading-zero count is taken from them in that same
cycle. They must therefore come from registers, with no more logic in front
than a small multiplexer. A ``start`` during a pass abandons that pass and
begins the new one.

======  ==============================================================
cycle   work
======  ==============================================================
0       ``start``; leading-zero count of the vectoring input
1       normalization shift and pre-rotation into the x, y, z registers
2..19   micro-rotations 0 to 17; the last one also rounds the results
20      ``done``, results on the outputs
======  ==============================================================

Datapath
--------

The x and y registers are 24-bit signed and z is a 20-bit angle in units of
2^-20 turn, which wraps. In micro-rotation i (0 to 17) the direction is chosen
by the sign of y in vectoring and by the sign of z in rotation:

* counterclockwise (vectoring with y < 0, rotation with z >= 0):
  x <- x - (y >>> i), y <- y + (x >>> i), z <- z - a(i)
* clockwise otherwise:
  x <- x + (y >>> i), y <- y - (x >>> i), z <- z + a(i)

The shifts are arithmetic, so each one rounds toward minus infinity, and the
three updates use the values from before the step. In rotation z is read as a
signed 20-bit number.

The arctangent table holds a(i) = round(atan(2^-i) / 2π · 2^20):

====  ======  ====  =====  ====  ====
i     a(i)    i     a(i)   i     a(i)
====  ======  ====  =====  ====  ====
0     131072  6     2607   12    41
1     77376   7     1304   13    20
2     40884   8     652    14    10
3     20753   9     326    15    5
4     10417   10    163    16    3
5     5213    11    81     17    1
====  ======  ====  =====  ====  ====

The table sums to 290928, or 0.2775 turn, so micro-rotations alone cover any
angle within a quarter turn of the x axis. The pre-rotation below brings every
input inside that range. The gain of the 18 micro-rotations is
K = 1.646760258.

Vectoring
---------

The 26-bit input is first normalized so that its larger component fills the
datapath whatever the size of the correlation. With m = max(\|re\|, \|im\|),
the shift is lz = 24 - floor(log2(m)) for 0 < m <= 2^24, 0 for m = 0 and 0
for m > 2^24. The correlator never gives more than 2^24, and the last rule
only keeps the full port range safe. Then

* xn = (re << lz) >>> 7 and yn = (im << lz) >>> 7, both within
  [-2^18, 2^18)
* pre-rotation by half a turn when xn < 0: x = -xn, y = -yn, z = 2^19,
  else x = xn, y = yn, z = 0
* three guard bits: x and y are shifted left by 3 into the 24-bit registers.

After the 18 micro-rotations y is near 0, x is K times the length of the
normalized vector and z is its angle. The outputs are

* angle = ((z + 8) >> 4) mod 2^16, the angle rounded half up to 16 bits
* mag = (x + 4) >> 3, rounded half up
* shift = lz.

The largest mag is about 2^18 · √2 · K = 610,500, so it fits in 20 bits, and
the 24-bit registers never overflow. The magnitude of the correlation itself
is \|C\| ≈ mag · 2^(7 - lz) / K. For example (re, im) = (0, -1000) has
m = 1000, floor(log2(m)) = 9 and lz = 15, so yn = -256,000, and the pass
returns angle 49152 (three quarters of a turn), mag 421,571 and shift 15,
from which \|C\| ≈ 421,571 · 2^-8 / K = 1000.0.

A zero input gives mag 0, shift 0 and the angle 18,183, which is the table sum
rounded, because y = 0 always turns clockwise. The smoother skips any
measurement with \|C\| at or below its floor, so this angle is never used.

Rotation
--------

Rotation starts from the unit vector scaled by 1/K, with 1.0 = 2^21 in the x
and y registers, so that the gain brings it back to unit length:
R = round(2^21 / K) = 1,273,502. With z0 = rot_angle << 4, an angle in
the left half-plane (``rot_angle[15:14]`` is 01 or 10) is pre-rotated by half
a turn: x = -R and z = z0 - 2^19 modulo 2^20. Otherwise x = R and z = z0. y
starts at 0.

After the 18 micro-rotations x and y are cos and sin of the angle with
1.0 = 2^21. They are rounded half up to ``COEF_WIDTH`` bits with
1.0 = 2^(COEF_WIDTH - 2):

* s = 23 - COEF_WIDTH
* cos_out = (x + 2^(s-1)) >>> s, sin_out = (y + 2^(s-1)) >>> s.

Over all 65,536 angles the rounded values never exceed 2^(COEF_WIDTH - 2) in
size, so no saturation is needed at any width from 10 to 14. At the default width of 12
an angle of 0 gives (1024, 0) and an angle of 8192 (one eighth of a turn)
gives (724, 724).

Implementation
--------------

The leading-zero count runs on the input ports in the start cycle (absolute
values, an OR of the two, a priority encoder) and only the 5-bit count is kept
beside the raw input. The x and y registers are 26 bits wide so that they can
hold that raw input for cycle 1, which applies the shift and the
pre-rotation. The micro-rotations use their low 24 bits, with one pair of
adders, a shifter selected by the iteration counter and the arctangent table
as a small constant lookup. In the last micro-rotation the rounding constant
enters the same adders as a third operand, and the sums go straight into the
output registers.

The CORDIC works in six passes of 20 cycles per block, so its registers are
clocked through four ``pnt_clock_gate`` instances, each opened by exactly the
load condition of its group (and by the reset where the group has one).
``scan_en`` opens them for scan shift.

=====================  ====  ==============================================  ===============
registers              bits  gate enable                                     loads per block
=====================  ====  ==============================================  ===============
x, y                   52    ``start``, a vectoring pass's cycle 1, running  up to 117 of 512
z                      20    a rotation ``start``, a vectoring pass's cycle  up to 114 of 512
                             1, running
angle, mag, shift      41    reset, the last micro-rotation of a vectoring   3 of 512
                             pass
cos_out, sin_out       24    reset, the last micro-rotation of a rotation    3 of 512
                             pass
=====================  ====  ==============================================  ===============

A vectoring start loads x and y with the raw input but leaves z alone, which
is why z has a gate of its own. The pass control, the iteration counter, the
held shift and ``done`` stay on the free clock. A test should see a stuck
enable of each gate. Stuck at 0 freezes the group. Stuck at 1 on x, y or z
loads the vectoring start vector over the rotation start vector in cycle 1
of a rotation pass, which spoils the coefficients, and stuck at 1 on a result
group overwrites the held results of the other mode, which the check of every
output's hold value finds. Loads between passes are harmless, because every
pass reloads x, y and z.

In synthesis at SS, with 160 ps of uncertainty standing in for skew and OCV
and inputs arriving 150 ps after the clock, the unit takes about 2,250 cells
(151 registers) and meets the core_clk period. The longest stage is a
micro-rotation (iteration counter, shifter, three-row adder) at about 630 ps
of logic. The leading-zero count still meets the period with the inputs
arriving as late as 250 ps after the clock, which leaves room for the
smoother's select and the wire from the correlators.

Verification
------------

The unit testbench in ``tests/unit/cordic`` drives the RTL with inputs
written by ``model/cordic.py`` and compares every result with the model. The
inputs cover 0, both axes in both directions, full scale, every shift value
from 0 to 24, the neighbourhood of every multiple of an eighth of a turn,
inputs chosen so that an error of one in any arctangent entry changes the
result, and thousands of random values in both modes. Passes follow each
other with gaps of 0 to 15 cycles, some are started on top of an abandoned
pass, and the inputs change right after ``start``. Every output is checked
in every cycle, including its hold value, and after a reset in mid-pass.
``make -C tests/unit/cordic`` runs the testbench in the four-state simulator
and in Verilator, and once more with one expected result spoiled, a run that
must fail.
