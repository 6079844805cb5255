#!/usr/bin/env python3
"""Writes the CORDIC unit testbench vectors, with results from the model."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import cordic  # noqa: E402

COEF_WIDTH = 12
FULL = 1 << 24


def vectoring_inputs(rng):
    values = [(0, 0), (FULL, 0), (-FULL, 0), (0, FULL), (0, -FULL),
              (FULL, FULL), (-FULL, -FULL), (FULL, -FULL), (-FULL, FULL),
              ((1 << 25) - 1, (1 << 25) - 1), (-(1 << 25), -(1 << 25)),
              (-(1 << 25), (1 << 25) - 1), (1, 0), (-1, 0), (0, 1), (0, -1),
              (-1, -1), (5, -3)]

    # every shift value, on both axes, with the largest and smallest m
    for shift in range(25):
        top = 1 << (24 - shift)
        for m in (top, 2 * top - 1):
            for re, im in ((m, 0), (-m, 0), (0, m), (0, -m), (m, -m), (-m, m)):
                values.append((re, im))

    # around every multiple of an eighth of a turn
    for octant in range(8):
        for scale in (FULL, 1 << 12, 3):
            for d in range(-2, 3):
                cos_part = [1, 1, 0, -1, -1, -1, 0, 1][octant]
                sin_part = [0, 1, 1, 1, 0, -1, -1, -1][octant]
                values.append((cos_part * scale + d * (sin_part != 0),
                               sin_part * scale + d * (cos_part != 0)))

    values += sensitive_inputs(rng, False)
    for _ in range(3000):
        bits = rng.randrange(1, 26)
        values.append((rng.randrange(-(1 << bits), 1 << bits),
                       rng.randrange(-(1 << bits), 1 << bits)))
    return [(max(-(1 << 25), min(v[0], (1 << 25) - 1)), max(-(1 << 25), min(v[1], (1 << 25) - 1)))
            for v in values]


def sensitive_inputs(rng, rotation):
    """Inputs whose result changes when one table entry is off by one."""
    found = []
    table = cordic.ATAN_TABLE
    for i in range(cordic.ITERATIONS):
        for delta in (-1, 1):
            cordic.ATAN_TABLE = table[:i] + (table[i] + delta,) + table[i + 1:]
            hits = 0
            for _ in range(20000):
                if rotation:
                    value = rng.randrange(65536)
                    changed = cordic.rotate(value, COEF_WIDTH)
                else:
                    value = (rng.randrange(-FULL, FULL), rng.randrange(-FULL, FULL))
                    changed = cordic.vector(*value)
                cordic.ATAN_TABLE = table
                reference = cordic.rotate(value, COEF_WIDTH) if rotation else cordic.vector(*value)
                cordic.ATAN_TABLE = table[:i] + (table[i] + delta,) + table[i + 1:]
                if changed != reference:
                    found.append(value)
                    hits += 1
                    if hits == 2:
                        break
    cordic.ATAN_TABLE = table
    return found


def rotation_inputs(rng):
    angles = list(range(0, 65536, 1024))
    for quarter in range(4):
        for d in (-2, -1, 1, 2):
            angles.append((quarter * 16384 + d) % 65536)
    angles += sensitive_inputs(rng, True)
    angles += [rng.randrange(65536) for _ in range(2000)]
    return angles


def line(mode, re, im, rot_angle, gap, restart):
    if mode:
        angle, mag, shift = 0, 0, 0
        cos, sin = cordic.rotate(rot_angle, COEF_WIDTH)
    else:
        angle, mag, shift = cordic.vector(re, im)
        cos, sin = 0, 0
    mask = (1 << 16) - 1
    fields = [(mode, 1), (re & ((1 << 28) - 1), 7), (im & ((1 << 28) - 1), 7), (rot_angle, 4),
              (angle, 4), (mag, 6), (shift, 2), (cos & mask, 4), (sin & mask, 4),
              (gap, 1), (restart, 2)]
    return "".join(f"{value:0{digits}x}" for value, digits in fields)


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    passes = [(0, re, im, rng.randrange(65536)) for re, im in vectoring_inputs(rng)]
    passes += [(1, rng.randrange(-(1 << 25), 1 << 25), rng.randrange(-(1 << 25), 1 << 25), a)
               for a in rotation_inputs(rng)]
    rng.shuffle(passes)
    with open(out, "w") as f:
        for mode, re, im, rot_angle in passes:
            gap = rng.choice([0, 0, 0, 1, 3, 15])
            restart = rng.choice([0] * 16 + list(range(1, 20)))
            f.write(line(mode, re, im, rot_angle, gap, restart) + "\n")
        f.write("f" + "0" * 41 + "\n")
    print(len(passes))


if __name__ == "__main__":
    main()
