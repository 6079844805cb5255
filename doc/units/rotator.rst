Rotators and output stage
=========================

Bands 1 to 3 each pass through a ``pnt_rotator``, which turns every bin back
by the band's phase against band 0. Band 0 is the reference and goes through
a plain delay of ``ROTATOR_LATENCY`` cycles in ``pnt_output``, so that all four
bands reach the east output registers in the same cycle. The bit-exact model is
``model/rotator.py`` (``rotate_bin`` and ``pass_bin``).

Arithmetic
----------

The coefficient pair (c, s) is the cosine and sine of the band phase, signed
``COEF_WIDTH`` bits (CW) with 1.0 = 2^(CW-2). A bin (I, Q) becomes::

   oI = (I*c + Q*s + 2^(CW-3)) >>> (CW-2)
   oQ = (Q*c - I*s + 2^(CW-3)) >>> (CW-2)

that is, the bin times (c - js) rounded half up, kept as 17-bit signed I and
Q. The sums are formed at full width and only the 17 bits are kept. No
saturation is needed, because a coefficient pair of magnitude under
sqrt(2) keeps \|oI\| and \|oQ\| under 2^16 for any input. The CORDIC's
coefficients are within a few LSBs of the unit circle.

A band whose rotation is disabled (``cfg_enable`` = 0) uses the pair
(1.0, 0). That gives oI = I and oQ = Q exactly, which is the band 0 output.
For example, with CW = 12, I = -32768 and c = 1024, oI = (-33554432 + 512)
>>> 10 = -32768.

``COEF_WIDTH`` is 12 in the package and may be set from 10 to 14. The unit
testbench runs every width in that range.

Rotator ports
-------------

=======================  =========  =========================================
port                     direction  meaning
=======================  =========  =========================================
``clk``                  in         core_clk
``rst``                  in         synchronous reset, active high
``scan_en``              in         test enable of the clock gates
``coef_load``            in         take ``coef_cos`` and ``coef_sin`` into
                                    the shadow register
``coef_cos``             in         c, signed ``COEF_WIDTH`` bits
``coef_sin``             in         s, signed ``COEF_WIDTH`` bits
``cfg_enable``           in         rotation enable, sampled at the block's
                                    first bin
``in_valid``             in         a bin is on ``in_bin``
``in_sob``               in         the bin is bin 0 of a block
``in_bin[31:0]``         in         {I, Q}, 16 bits each
``out_valid``            out        ``in_valid`` delayed by 3 cycles
``out_sob``              out        ``in_sob`` delayed by 3 cycles
``out_bin[33:0]``        out        {oI, oQ}, 17 bits each
=======================  =========  =========================================

Coefficients
------------

The coefficients are double-buffered. ``coef_load`` copies the CORDIC's
outputs into the shadow register. In every cycle the next pair is registered
from the shadow register, or as (1.0, 0) if ``cfg_enable`` is 0, so the
enable's select stays off the operand path. The live register takes that
next pair with the first bin of a block (``in_valid`` and ``in_sob``), in the
same cycle in which the operand stage registers that bin. The products then
multiply the registered bin by the live pair, so the first bin already uses
the new pair and every bin of a block is rotated by the same coefficient. A
load or an enable
change takes effect at a block only if it comes at least two cycles before
the block's first bin. The block schedule keeps far more than that: loads
are at T0 + 192, the enable switches at T0 + 246 and first bins come at
T0 + 251. After reset both registers hold (1.0, 0).

The shadow and live pairs each load once per block, so each is clocked
through its own ``pnt_clock_gate`` (``scan_en`` on the test enable), with
the reset in its enable:

===========  ====  ================================================  ===============
pair         bits  gate enable                                       loads per block
===========  ====  ================================================  ===============
shadow       24    ``coef_load``                                     1 of 512
live         24    the first bin of a block                          1 of 512
===========  ====  ================================================  ===============

The next pair stays on the free clock. It changes just as rarely, but its
load is the select of ``cfg_enable`` in every cycle, and a gate would need
state of its own to tell when that select has moved. The operand registers
of the bin load with every bin and stay on the free clock as well. A test should check
each gate with a stuck enable. Stuck at 0 keeps the old coefficient. Stuck
at 1 on live switches the coefficient in mid-block, and stuck at 1 on shadow
takes the CORDIC outputs of the other bands' rotation passes.

Pipeline
--------

``ROTATOR_LATENCY`` is 3. The first stage registers the bin's I and Q, and
the live pair loads in the same cycle where the bin is a block's first. The
second stage forms and registers the four products I*c, Q*s, Q*c and I*s
(16 by CW bits, signed) from those two registers, and the third
forms the two sums with the rounding constant, keeps bits CW+14 to CW-2 and
registers the result on ``out_bin``. ``out_valid`` and ``out_sob`` follow
the same three registers and are 0 after reset. ``out_bin`` is undefined
while ``out_valid`` is 0.

We added the operand stage for the 1.1875 GHz grade, because the wire from
the block buffers, the coefficient select and the multiply did not fit one
842.1 ps cycle with margin. The schedule had a spare cycle, so the buffers
start reading one cycle earlier and the latency at the pins is unchanged.

In release 2.0 the operand stage also registered a coefficient pair, the
next pair with a block's first bin and the live pair with every later bin.
That pair always held what the live pair held, so release 2.2 removes it and
the products take the live pair directly, which saves 24 registers per
rotator and 72 in all. Both inputs of every product are still registers, and
the coefficient select stays ahead of the live pair. The live pair launches
on its gated clock, whose gate is a cell deeper than the free clock's sinks,
so the layout has to bring the gated sinks level with the tree (see Size and
timing).

Size and timing
---------------

Synthesized alone under the same constraints as the block buffer (a 941 ps
clock less 160 ps, inputs 80 ps after the edge), the two-stage rotator with
``COEF_WIDTH`` = 12 had 2,389 cells, 194 of them registers, and met the
clock with 3 ps to spare. Built for speed, the same RTL reached a 773 ps
period with 3,022 cells. The operand stage of release 2.0 added 58
registers (I and Q, the pair, valid and sob). In release 2.2 it has 34,
because the products take the live pair. The three-stage rotator has not
been synthesized alone.

In the synthesis of the whole block with the 842.1 ps constraints
(``make synth``), the three rotators went from 7,043 cells and 810 registers
in release 2.1 to 6,861 cells and 738 registers in release 2.2. Timed on the
synthesized netlists with ideal clocks, the worst product endpoint had
43.6 ps of slack in release 2.1 (from ``operand_cos``) and 92.9 ps in release
2.2 (from ``operand_i``). Ideal clocks hide what the live pair's gate adds
to its launch, which made ``live_cos`` a late start of the two-stage
rotator's worst path above, so the product class has to be checked again
after the clock tree of the next layout.

The worst path of the two-stage rotator ran from the block buffer's
``out_sob`` and ``out_bin`` registers (scan flops with up to 150 ps from
clock to output), or from ``live_cos`` on its late gated clock and
``next_cos``, through the coefficient select and a 16 by 12 multiply into a
product register. Placed at 842.1 ps, the product registers of the three
rotators had about 100 endpoints within 5% of the period. The worst of them
(``g_rotator[3].u_rotator.product_qc[24]``) had 8.2 ps of slack, with 713 ps
of data through 25 cells from ``g_buffer[3].u_buffer.out_sob``. With the
operand stage that path ends at the live pair after the select, and the
multiply starts at a register in the same rotator.

Output stage
------------

``pnt_output`` delays band 0's valid, first-bin flag and bin by
``ROTATOR_LATENCY`` registers, then sign-extends the bin to 17-bit I and Q.
The east output registers take all four bands in the same cycle, so
``OUTPUT_LATENCY`` is 1. ``out_valid`` and ``out_sob`` are band 0's delayed
flags, and the rotators' flags must agree with them in every cycle, which an
assertion checks.
While ``out_valid`` is 0, every ``out{b}_data`` is 0.

=======================  =========  =========================================
port                     direction  meaning
=======================  =========  =========================================
``band0_valid``          in         band 0 bin valid, from its buffer
``band0_sob``            in         band 0 first bin
``band0_bin[31:0]``      in         band 0 {I, Q}
``rot_valid[3:1]``       in         rotator outputs
``rot_sob[3:1]``         in
``rot_bin[3:1][33:0]``   in
``out_data[3:0][33:0]``  out        {I[16:0], Q[16:0]} of each band
``out_valid``            out        a corrected bin of every band is out
``out_sob``              out        the bins are bin 0 of a block
=======================  =========  =========================================

These registers sit at the east edge and drive the pins directly, so the
only path after them is the wire to the pin. Synthesized alone, the stage
has 516 cells, 204 of them registers, with 332 ps to spare.
