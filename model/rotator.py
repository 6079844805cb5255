"""Bit-exact model of the band rotator and of the band 0 pass-through."""

OUT_WIDTH = 17


def _wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rotate_bin(i, q, cos, sin, coef_width):
    """Rotate the bin (i, q) by (cos, -sin) and round to 17-bit I and Q.

    cos and sin are signed integers with 1.0 = 2**(coef_width - 2).
    """
    shift = coef_width - 2
    half = 1 << (shift - 1)
    out_i = (i * cos + q * sin + half) >> shift
    out_q = (q * cos - i * sin + half) >> shift

    # the hardware keeps 17 bits, which only a coefficient above sqrt(2) can overflow
    return _wrap(out_i, OUT_WIDTH), _wrap(out_q, OUT_WIDTH)


def pass_bin(i, q):
    """Band 0, or a band with rotation disabled: I and Q sign-extended to 17 bits."""
    return i, q


def unit_coefficient(coef_width):
    """The coefficient pair (1.0, 0) that a disabled rotator applies."""
    return 1 << (coef_width - 2), 0
