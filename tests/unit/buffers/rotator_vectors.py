#!/usr/bin/env python3
"""Write stimulus and expected output of the rotator unit testbench, one pair of files per width."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import rotator  # noqa: E402

CYCLES = 3000
RESET_CYCLES = range(1500, 1502)
CORNER_BINS = [-32768, 32767, 0, -1, 1]


def coefficient_pairs(width, rng):
    one = 1 << (width - 2)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    rails = [(one, 0), (-one, 0), (0, one), (0, -one), (low, 0), (high, high), (low, low)]
    if rng.random() < 0.4:
        return rng.choice(rails)
    if rng.random() < 0.5:
        return rng.randint(low, high), rng.randint(low, high)
    angle = rng.random() * 2 * math.pi
    return round(one * math.cos(angle)), round(one * math.sin(angle))


def random_bin(rng):
    if rng.random() < 0.3:
        return rng.choice(CORNER_BINS), rng.choice(CORNER_BINS)
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def write_width(width, folder, seed):
    rng = random.Random(seed * 100 + width)
    unit = rotator.unit_coefficient(width)
    shadow = unit
    live = unit
    upcoming = unit
    stimulus = []
    results = []
    block_left = 0
    load_cos, load_sin = unit

    for cycle in range(CYCLES):
        # a few cycles after reset with no traffic, then blocks with stalls and gaps
        if cycle < 8:
            valid, sob = 0, 0
        elif block_left == 0:
            if rng.random() < 0.5:
                valid, sob = 1, 1
                block_left = rng.randint(1, 40) - 1
            else:
                valid, sob = 0, 0
        elif rng.random() < 0.2:
            valid, sob = 0, 0
        else:
            valid, sob = 1, 0
            block_left -= 1
        i, q = random_bin(rng)
        enable = 1 if rng.random() < 0.8 else 0
        load = 1 if rng.random() < 0.04 else 0
        if load:
            load_cos, load_sin = coefficient_pairs(width, rng)
        else:
            # the coefficient lines carry other values between loads, as the CORDIC's outputs do
            load_cos, load_sin = rng.getrandbits(width), rng.getrandbits(width)

        # a reset in mid-traffic returns every pair to 1.0 and cuts the two bins in flight
        reset = cycle in RESET_CYCLES
        if reset:
            valid, sob, load = 0, 0, 0
            block_left = 0
            shadow = live = upcoming = unit
            if results:
                results[-1] = 0

        # the first bin of a block takes the pair registered a cycle earlier from the shadow pair,
        # or 1.0 when rotation is off
        if valid and sob:
            live = upcoming
        out_i, out_q = rotator.rotate_bin(i, q, live[0], live[1], width)
        upcoming = shadow if enable else unit
        if load:
            shadow = (load_cos, load_sin)

        word = (i & 0xFFFF) << 16 | (q & 0xFFFF)
        word |= sob << 32 | valid << 33 | enable << 34 | load << 35 | reset << 36
        word |= (load_cos & 0xFFFF) << 48 | (load_sin & 0xFFFF) << 64
        stimulus.append(word)
        result = (out_i & 0x1FFFF) << 17 | (out_q & 0x1FFFF) if valid else 0
        results.append(result | (valid and sob) << 34 | valid << 35)

    with open(os.path.join(folder, f"rotator_{width}.stim.hex"), "w") as stream:
        stream.writelines(f"{word:024x}\n" for word in stimulus)
    with open(os.path.join(folder, f"rotator_{width}.expect.hex"), "w") as stream:
        stream.writelines(f"{word:016x}\n" for word in results)


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    for width in range(10, 15):
        write_width(width, folder, seed)


if __name__ == "__main__":
    main()
