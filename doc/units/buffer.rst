Block buffer
============

Each band has one ``pnt_block_buffer``. It holds the last four blocks of its
band while the smoother works out their phase, and plays one of them back on
request, one bin per cycle for 512 cycles without a gap. Storage is two
single-port 256x128 macros behind the wrapper ``pnt_sram_256x128``. A 128-bit
word holds four bins, so a band has 512 words, which make four slots of 128
words. Block n goes into slot n mod 4 (``in_slot``, the low bits of the
block tag).

Ports
-----

=================  =========  ===============================================
port               direction  meaning
=================  =========  ===============================================
``clk``            in         core_clk
``rst``            in         synchronous reset, active high
``scan_en``        in         test enable of the clock gates
``in_valid``       in         a bin of the band is on ``in_bin``
``in_index[8:0]``  in         bin number within the block, 0 to 511
``in_slot[1:0]``   in         slot of the block being received
``in_abort``       in         the block being received is abandoned
``in_bin[31:0]``   in         {I, Q}, 16 bits each
``rd_start``       in         start playing back a slot, one-cycle pulse
``rd_slot[1:0]``   in         slot to play back, sampled with ``rd_start``
``out_valid``      out        a bin is on ``out_bin``
``out_sob``        out        the bin on ``out_bin`` is bin 0
``out_bin[31:0]``  out        {I, Q} of the bin played back
=================  =========  ===============================================

Storage layout
--------------

Word w of a slot (w = 0 to 127) holds bins 4w to 4w+3, with bin 4w+k in bits
32k+31 to 32k. Even words go to the first macro (``u_sram_even``) and odd
words to the second (``u_sram_odd``), both at address {slot, w[6:1]}. A
playback therefore alternates between the macros, and each macro is read
once every eight cycles.

Access frame
------------

A free-running two-bit counter divides time into frames of four cycles. Each
macro has a fixed write cycle, and reads use the odd cycles:

=====  ==========================  ==========================
phase  even macro                  odd macro
=====  ==========================  ==========================
0      write                       idle
1      read (playback on phase 1)  read (playback on phase 1)
2      idle                        write
3      read (playback on phase 3)  read (playback on phase 3)
=====  ==========================  ==========================

The phase counts the cycle in which a request is at the macro pins. Every
request, address and write word comes from a register, so the request
registers are loaded in the cycle before.

Writes
------

Bins 0 to 2 of a word collect in a 96-bit assembly register, one 32-bit
field per bin. When bin 3 arrives, the whole word and its macro and address
move into the 128-bit holding register, which drives the write data of both
macros. The word is written in the next cycle whose phase is its macro's
write cycle, at most four cycles later. Input bins can stall for any number
of cycles, but the next word cannot complete until four cycles after the
last, and exactly one of the four cycles in between is that macro's write
cycle. So the holding register is always empty again before it is needed.

Because writes only ever take even phases and reads only odd phases, a read
and a write never meet in one cycle, whatever the input does. A stall moves
the time at which the holding register fills, never the phase at which it
drains. The wrapper asserts that no cycle asks for both.

The buffer takes no action on ``in_abort``. The abandoned block has written
only into its own slot, and a partial word in the assembly register is
overwritten by the next block. The next block takes the same tag, so it
overwrites the slot before anything plays it back.

Playback
--------

If ``rd_start`` is asserted in cycle 0, the first read is at the pins in
cycle 1 if that cycle has an odd phase, and in cycle 2 otherwise. The block
then reads one word every four cycles on that same phase, 128 reads in all.
The wrapper registers the read data two cycles after the read and holds it
until the next read of that macro, so each word stays on the wrapper output
for eight cycles. This register is the one word of read-ahead. The output
register takes bin j from the wrapper of macro j[2], field j[1:0], at the end
of cycle 5+j, and the bin leaves on ``out_bin`` in cycle 6+j.

=====  =========================================================
cycle  step
=====  =========================================================
0      ``rd_start``, request registers loaded
1-2    read of word 0 at the even macro (phase 1 or 3)
3-4    word 0 in the wrapper's read data register
5      bin 0 selected into the output register
6      ``out_valid`` and ``out_sob``, bin 0 on ``out_bin``
517    bin 511, the last of the block
=====  =========================================================

``BUFFER_LATENCY`` is 6. In the worst case word 0 reaches the wrapper output
in cycle 4 and is used in cycle 5, so the frame alignment costs one cycle
over the bare register chain. A word is overwritten on the wrapper output at
the earliest two cycles after its last bin has been selected.

``rd_start`` must come at least 512 cycles after the previous one. With
exactly 512 the blocks leave back to back, with ``out_valid`` staying high,
because the next block's first read lands after the last read of the
previous block has been used. The output register, ``out_valid`` and
``out_sob`` are 0 after reset. ``out_bin`` holds its last bin while
``out_valid`` is 0.

Slot timing
-----------

A playback must never see a word that is still being written, and never a
word of a newer block. Block n is written into its slot while it arrives,
and its last word is in the macro at the latest four cycles after its bin
511, which is presented at T0(n). The schedule issues its ``rd_start`` at
T0(n+1) + 245, at least 757 cycles later, and its reads reach the macros
from T0(n+1) + 246 to at most T0(n+1) + 755. During that time blocks n+2
and n+3 are written into two other slots. The next write into slot n mod 4
belongs to block n+4, whose first bin comes after T0(n+3), that is at
T0(n+1) + 1025 or later. Input stalls only widen these gaps.

After an abort the block tag does not move back, so the next block after a
lost lock goes into the aborted block's slot or the following one, never
into the slot being played back. The buffer asserts that no word is written
into the slot of a running playback and that ``rd_start`` never comes while
the previous playback is still issuing reads.

Clock gating
------------

The assembly fields, the holding register, the output bin register and the
two read data registers of the wrappers are clocked through
``pnt_clock_gate``, with ``scan_en`` on the test enable, so none of them
needs a load multiplexer. The output register's gate is also opened during
reset, so that the synchronous reset reaches it.

Each macro's clock pin is gated too, in the wrapper, by ``read | write``,
which is the macro's own ``ce_in``. The kit's Liberty charges a macro the
same energy for every clock edge, enabled or not, about 3.0 mW per macro at
the full clock. In the sustained workload a buffer macro is written once in
eight cycles and read once in eight, so three edges in four are idle. The
gate takes the macro's idle edges away and changes nothing else: the read
data register still takes the macro's output only at the edge after a read,
which is also the macro's next edge when an access follows at once, and the
register samples the output before that edge changes it. The tree builder
hangs the gate, not the macro pin, at the early tap described in the plan,
so the macro's clock stays ahead of the registers at its pins.

A test of a gated macro clock should read a word in the cycle right after a
write and right after another read (both happen in a playback that overlaps
the writes of a later block), and check the bin against the one written. A
gate stuck at 0 loses every access. One stuck at 1 gives back the clocking
of release 1.0, which the outputs cannot show, because the read data
register takes the macro's output only at the edge after a read.

Size and timing
---------------

Synthesized alone at the slow corner (RVT and LVT, 941 ps clock with 160 ps
taken off for clock-to-output, setup, skew and OCV, inputs 80 ps after the
edge), the buffer has 1,146 cells, 574 of them registers, and two macros.
The worst path runs from the start delay line through the bin select into
the output register, with 163 ps to spare. The macro pins see a register on
each side, so those paths are short, but the macro has only a typical
timing view and its figures are estimates.

Macro model
-----------

The kit's model of the 256x128 macro ORs each write into the old word,
which would merge block n+4 with block n. The testbenches use the
project's own model in ``tb/models/fakeram_256x128.v``, with the macro's
name and ports. It overwrites on a write, returns the read word after the
clock edge of a read, gives unknown read data after every other edge, and
makes the whole array unknown when the enable, or the address or write
enable of an enabled access, is unknown. With the gated clock the macro sees
an edge only in an access, so its output holds from a read to the next
access, and the read data register never takes an output that depends on an
edge without an access.
