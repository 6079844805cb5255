Crossover correlator
====================

Correlator k (``pnt_xcorr``, k = 0 to 2) measures the phase of band k+1
against band k from the 32 bins that both bands carry. The upper band sends
those bins first, as its bins 0 to 31, and the lower band sends them last, as
its bins 480 to 511. So the correlator keeps the upper band's bins in a 32x46
store while the block goes by and, when the lower band's matching bins
arrive, reads them back and accumulates

* re + j·im = Σ conj(a)·b, with a the lower bin and b the upper bin
* pa = Σ \|a\|², pb = Σ \|b\|²
* count, the number of bins that went into the sums.

The angle of conj(a)·b is the upper band's LO phase less the lower band's.
With band 0 at 0 and band 1 at +0.1 turn, correlator 0 returns an angle of
+0.1 turn. The bit-exact model is ``model/xcorr.py``: ``correlate(lower,
upper, shift)`` for a whole block and the class ``Correlator`` for benches that
feed bins one at a time.

Ports
-----

===================  =========  =================================================
port                 direction  meaning
===================  =========  =================================================
``clk``              in         core_clk
``rst``              in         synchronous reset, active high
``scan_en``          in         test enable of the clock gates
``in_valid``         in         one bin of every band in this cycle
``in_index[8:0]``    in         bin number, 0 to 511
``in_block[5:0]``    in         block tag
``in_abort``         in         the block in progress is abandoned
``lower_bin``        in         bin of band k, {I[15:0], Q[15:0]}
``upper_bin``        in         bin of band k+1, {I[15:0], Q[15:0]}
``cfg_shift[2:0]``   in         rounding shift, 0 to 7
``xc_done``          out        one-cycle pulse, new results
``xc_re[25:0]``      out        Σ (aI·bI + aQ·bQ), signed
``xc_im[25:0]``      out        Σ (aI·bQ - aQ·bI), signed
``xc_pa[24:0]``      out        Σ (aI² + aQ²), unsigned
``xc_pb[24:0]``      out        Σ (bI² + bQ²), unsigned
``xc_count[5:0]``    out        bins in the sums, 0 to 32
===================  =========  =================================================

Arithmetic
----------

Every bin that is used is first rounded to 10 bits, I and Q alike, with the
shift s from ``cfg_shift``:

    r = (x + 2^(s-1)) >>> s, or r = x when s = 0, then saturated to
    [-512, 511].

For example, at the reset shift of 6 the value 1000 becomes 16 and -32768
becomes -512, and at shift 0 any value beyond the 10-bit range saturates.

Upper bin j (0 to 31) is written to store word j as {tag[5:0], power[19:0],
I[9:0], Q[9:0]}, where the tag is ``in_block`` and the power is I² + Q² of the
rounded bin, at most 524,288. Lower bin 480+j reads word j. If the stored tag
equals the lower bin's ``in_block``, the products of the rounded lower bin and
the stored one are added to re and im, the lower bin's power to pa, the stored
power to pb, and 1 to count. A word with any other tag was written by another
block and is left out. Bin 480 restarts all five sums.

Over 32 bins re and im stay within ±2^24 and pa and pb within 2^24, so the
sums never overflow.

Timing
------

If bin 511 is presented in cycle t, ``xc_done`` is asserted in cycle t+7 and
the five results change in that cycle. They hold until the next
``xc_done``. After reset they are all 0.

Bins may arrive with any number of idle cycles between them. Each bin enters
the pipeline as a token with a valid bit and goes down it at one stage per
cycle, so the results depend only on the bins and never on the gaps. A result
is only reported for a block whose bin 480 and bin 511 were both seen with no
``in_abort`` or reset between them.

The shift is read one cycle after the bin is presented. The register file
switches ``cfg_shift`` on the edge that ends the sob cycle, so bin 0 of that
block and every later bin of it use the new value, and bin 511 of the block
before still uses the old one.

================  ==============================================================
cycle after bin   stage
================  ==============================================================
0                 bin presented; the upper or the lower bin is selected
1                 stage A holds the bin; a lower bin's read is requested
2                 stage B holds the bin and the shift; the store reads
3                 stage C holds the rounded bin
4                 stage D holds the power; an upper bin is written, a lower
                  bin's stored word is at the store's output
5                 stage E holds the products, zero where the tag differs
6                 the sums hold the bin
7                 ``xc_done`` and results, for bin 511
================  ==============================================================

Store
-----

``pnt_sram_32x46`` wraps the single-port 32x46 macro. Its inputs come
straight from the correlator's registers, and its read data is registered in
the wrapper, clocked through a ``pnt_clock_gate`` that opens only in the
cycle after a read, so a read's data is there two cycles after the request
and holds until the next read. The wrapper has its own ``scan_en`` input for
that gate's test enable. The macro's own clock is gated by ``read | write``
(its ``ce_in``), because the macro's Liberty power follows the clock pin
alone. It gets 64 edges per block instead of 512, and its output holds from
a read to the next access. The read data register takes that output only at
the edge after a read, so it never sees an output that depends on an edge
without an access. The wrapper
asserts that no cycle requests both a read and a write.

The lower band's read of bin 511 and the upper band's write of the next
block's bin 0 come from bins in consecutive input cycles. Reads leave the
pipeline at stage A and writes at stage C, so the write path is two cycles
longer than the read path and the write of bin 0 lands at least three cycles
after the read of bin 511, whatever the stalls. A write path shorter than the
read path would put both in one cycle.

The tag is what makes word reuse safe. Every block rewrites all 32 words, and
a block that lost lock during its upper crossover leaves some words with its
own tag and the rest with older ones. The next whole block rewrites them
before it reads them, and a block that starts after bin 31 finds only other
tags and reports a count of 0.

Abort and reset
---------------

``in_abort`` drops the bin presented with it and forgets the block in
progress, so no ``xc_done`` follows for that block. An abandoned block never
presents bin 511, so its partial sums are simply restarted by the next block's
bin 480. A reset empties the pipeline and clears the results, and a block
must then be seen from bin 480 again before it is reported. The store is not
reset.

Clock gating
------------

Every group of data registers is clocked through its own ``pnt_clock_gate``,
so it only takes a clock edge when it has something to load. The five stage
registers are enabled by the valid bit of the bin that enters them, the
accumulators by a lower bin leaving stage E (which covers both the restart at
bin 480 and every addition), and the results by bin 511 leaving the
accumulators or by reset. The valid bits, the store requests and the
``xc_done`` pulse run on the free clock. The store's read data register is
gated by its read, one cycle late (32 loads per block). Outside the two
crossovers, and during stalls, only those few registers are clocked.
``scan_en`` opens every gate for scan shift.

Size and timing
---------------

In synthesis at SS, with 160 ps of uncertainty standing in for skew and OCV
and inputs arriving 150 ps after the clock, a correlator takes about 3,500
cells, 579 of them registers and seven clock gates, besides its macro.
Clocking the stages through gates instead of load enables saved about 370
cells. The longest stages are the
10 by 10 products after the store, the power of the rounded bin and the
accumulate loop, each at about 630 ps of logic.

Verification
------------

``make -C tests/unit/correlator`` runs the unit testbench in the four-state
simulator and in Verilator, then once more with one expected count spoiled, a
run that must fail. It starts with a four-state test of the store wrapper and
the macro model in the simulator: plain overwrite, data held from one read to
the next, unknown macro output after a cycle without a read, and every word
unknown after an unknown address or enable.

``gen_vectors.py`` writes the inputs of every cycle together with the
outputs that ``model/xcorr.py`` expects in that cycle, and the testbench
compares all outputs in every cycle. The stimulus contains blocks back to
back (the read of bin 511 and the write of bin 0 one cycle apart), blocks
with random and long stalls, every shift value with changes at the sob,
full-scale bins that saturate at shift 0, blocks abandoned in the upper
crossover, in the lower crossover and at bin 511, blocks whose upper bins
were never written or only partly (counts 0 and 22), and resets in mid-block
and in the tail, each followed by a block from the next cycle. The store's
assertion is live throughout.
