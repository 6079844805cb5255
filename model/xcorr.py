"""Bit-exact model of one crossover correlator and its 32-word store."""

BINS = 512
CROSS_BINS = 32
FIRST_LOWER = BINS - CROSS_BINS


def round10(x, shift):
    """16-bit signed x to 10 bits: round half up after an arithmetic shift, then saturate."""
    if shift > 0:
        x += 1 << (shift - 1)
    return max(-512, min(511, x >> shift))


def store_word(i, q, shift, tag):
    """(tag, power, I10, Q10) as the store holds it."""
    i10 = round10(i, shift)
    q10 = round10(q, shift)
    return tag & 63, i10 * i10 + q10 * q10, i10, q10


def pack(word):
    tag, power, i10, q10 = word
    return (tag << 40) | (power << 20) | ((i10 & 1023) << 10) | (q10 & 1023)


class Correlator:
    """The store and the sums, for benches that feed bins one at a time."""

    def __init__(self):
        self.store = [None] * CROSS_BINS
        self.clear()

    def clear(self):
        self.re = 0
        self.im = 0
        self.pa = 0
        self.pb = 0
        self.count = 0

    def upper(self, index, i, q, shift, tag):
        self.store[index] = store_word(i, q, shift, tag)

    def lower(self, index, i, q, shift, tag):
        if index == FIRST_LOWER:
            self.clear()
        word = self.store[index - FIRST_LOWER]
        if word is None or word[0] != tag & 63:
            return
        _, power, bi, bq = word
        ai = round10(i, shift)
        aq = round10(q, shift)
        self.re += ai * bi + aq * bq
        self.im += ai * bq - aq * bi
        self.pa += ai * ai + aq * aq
        self.pb += power
        self.count += 1

    def results(self):
        return self.re, self.im, self.pa, self.pb, self.count


def correlate(lower, upper, shift):
    """conj(a) * b summed over the crossover of one whole block.

    lower and upper are the 512 (I, Q) bins of the lower and upper band. The
    result is (re, im, pa, pb, count).
    """
    correlator = Correlator()
    for j in range(CROSS_BINS):
        correlator.upper(j, upper[j][0], upper[j][1], shift, 0)
    for j in range(CROSS_BINS):
        index = FIRST_LOWER + j
        correlator.lower(index, lower[index][0], lower[index][1], shift, 0)
    return correlator.results()
