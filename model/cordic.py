"""Bit-exact model of the CORDIC, vectoring and rotation."""

ITERATIONS = 18

# round(atan(2**-i) / (2 pi) * 2**20)
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
              326, 163, 81, 41, 20, 10, 5, 3, 1)

# round(2**21 / K) for the gain K of 18 micro-rotations
ROTATION_START = 1273502

GUARD_BITS = 3
ANGLE_BITS = 20
HALF_TURN = 1 << (ANGLE_BITS - 1)


def normalization_shift(re, im):
    largest = max(abs(re), abs(im))
    if largest == 0 or largest > 1 << 24:
        return 0
    return 24 - (largest.bit_length() - 1)


def micro_rotations(x, y, z, rotation):
    for i in range(ITERATIONS):
        if rotation:
            signed_z = z - (1 << ANGLE_BITS) if z >= HALF_TURN else z
            counterclockwise = signed_z >= 0
        else:
            counterclockwise = y < 0
        if counterclockwise:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        z %= 1 << ANGLE_BITS
    return x, y, z


def vector(re, im):
    """Angle (16-bit turn), magnitude (20-bit, with gain) and shift."""
    shift = normalization_shift(re, im)
    xn = (re << shift) >> 7
    yn = (im << shift) >> 7

    if xn < 0:
        x, y, z = -xn, -yn, HALF_TURN
    else:
        x, y, z = xn, yn, 0

    x, y, z = micro_rotations(x << GUARD_BITS, y << GUARD_BITS, z, False)

    angle = ((z + 8) >> 4) % (1 << 16)
    magnitude = (x + 4) >> GUARD_BITS
    return angle, magnitude, shift


def rotate(angle, coef_width):
    """cos and sin of a 16-bit angle, signed coef_width bits, 1.0 = 2**(coef_width-2)."""
    z = angle << 4
    if (angle >> 14) in (1, 2):
        x = -ROTATION_START
        z = (z - HALF_TURN) % (1 << ANGLE_BITS)
    else:
        x = ROTATION_START

    x, y, z = micro_rotations(x, 0, z, True)

    s = 23 - coef_width
    return (x + (1 << (s - 1))) >> s, (y + (1 << (s - 1))) >> s


def magnitude_estimate(magnitude, shift):
    """|C| from the vectoring results, for checks only."""
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= (1 + 4.0 ** -i) ** 0.5
    return magnitude * 2.0 ** (7 - shift) / gain
