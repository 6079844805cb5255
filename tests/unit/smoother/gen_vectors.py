#!/usr/bin/env python3
"""Writes the smoother unit testbench vectors, with expected results from the model."""
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import cordic  # noqa: E402
import kalman  # noqa: E402

WORDS = 24

# record kinds
TAKEN = 0
ABORTED = 1
UNLOCKED = 2
RESET = 3

DEFAULT_CONFIG = {"n0": 174957, "floor": 1024, "q_phase": 618475, "q_step": 256}


def correlation(phase, magnitude, rng):
    angle = 2 * math.pi * phase
    re = round(magnitude * math.cos(angle) + rng.gauss(0, 0.01 * magnitude + 1))
    im = round(magnitude * math.sin(angle) + rng.gauss(0, 0.01 * magnitude + 1))
    limit = (1 << 25) - 1
    return max(-limit - 1, min(limit, re)), max(-limit - 1, min(limit, im))


def signed32(value):
    return value & 0xFFFFFFFF


def measure(smoother, xc, config):
    measurements = []
    for re, im, count in xc:
        angle, mag, shift = cordic.vector(re, im)
        measurements.append((angle, mag, shift, count))
    return smoother.update(measurements, config)


def taken_record(xc, config, result, first, output, tag, previous_tag, untagged, gap, after_reset=False):
    control = TAKEN | (first << 4) | (output << 5) | (tag << 6) | ((previous_tag or 0) << 12) | (untagged << 18)
    control |= (after_reset << 19) | (gap << 20)
    words = [control]
    for re, im, _ in xc:
        words += [signed32(re), signed32(im)]
    words += [count for _, _, count in xc]
    words += [config["n0"], config["floor"], config["q_phase"], config["q_step"]]
    words += result["lag_phase"]
    words += result["theta"]
    words.append(sum(int(s) << k for k, s in enumerate(result["skipped"])))
    words += [0] * (WORDS - len(words))
    return words


def random_records(seed, blocks):
    rng = random.Random(seed)
    smoother = kalman.Smoother()
    truth = [0.49, -0.25, 0.1]
    drift = [0.004, -0.002, 0.0]
    config = dict(DEFAULT_CONFIG)
    tag = rng.randrange(64)
    previous_tag = None
    first = True
    after_reset = False
    records = []

    for index in range(blocks):
        # lock losses, between blocks or inside one
        if index > 5 and rng.random() < 0.03:
            kind = ABORTED if rng.random() < 0.5 else UNLOCKED
            records.append([kind | rng.randrange(1, 300) << 20] + [0] * (WORDS - 1))
            first = True
            previous_tag = None
            tag = (tag + 1) % 64

        # A reset in mid-schedule or between blocks loads the filters' start values, so the next
        # block may also come without a restart. Its output is then due with no known tag.
        if index in (40, 150) or (index > 5 and rng.random() < 0.01):
            records.append([RESET | rng.randrange(20, 600) << 20] + [0] * (WORDS - 1))
            smoother.restart()
            first = rng.random() < 0.5
            after_reset = True
            previous_tag = None
            tag = (tag + 1) % 64

        # settings change at some blocks
        if rng.random() < 0.05:
            config = {
                "n0": rng.choice([0, 1, 1 << 10, 174957, 1 << 20, 0xFFFFFFFF, rng.getrandbits(32)]),
                "floor": rng.choice([0, 1, 1024, 1 << 20, rng.getrandbits(24)]),
                "q_phase": rng.choice([0, 618475, 1 << 20, 0xFFFFFFFF, rng.getrandbits(28)]),
                "q_step": rng.choice([0, 256, 1 << 16, 0xFFFFFFFF, rng.getrandbits(20)]),
            }
        if rng.random() < 0.1:
            config = dict(DEFAULT_CONFIG)

        # crossover phases walk and wrap across half a turn
        truth = [(t + d + rng.gauss(0, 0.003)) % 1.0 for t, d in zip(truth, drift)]
        xc = []
        for k in range(3):
            choice = rng.random()
            count = 32
            if choice < 0.04:
                re, im = 0, 0
            elif choice < 0.08:
                re, im = correlation(truth[k], 2 ** rng.uniform(4, 12), rng)
            elif choice < 0.10:
                re, im = correlation(truth[k], 2 ** rng.uniform(14, 24), rng)
                count = 0
            else:
                re, im = correlation(truth[k], 2 ** rng.uniform(10, 24.5), rng)
                count = rng.choice([32, 32, 32, rng.randrange(1, 33)])
            xc.append((re, im, count))

        if first:
            smoother.restart()
        result = measure(smoother, xc, config)

        untagged = after_reset and not first
        output = previous_tag is not None or untagged
        gap = rng.choice([0, 0, rng.randrange(1, 200)])
        records.append(taken_record(xc, config, result, first, output, tag, previous_tag, untagged, gap))

        previous_tag = tag
        tag = (tag + 1) % 64
        first = False
        after_reset = False
    return records


# Bin counts of each block of the zero_count case, with the settings that differ from the reset
# values. The first block follows a restart.
ZERO_COUNT_PLAN = [
    ((32, 32, 0), {}),
    ((32, 32, 32), {}),
    ((32, 32, 32), {}),
    ((0, 32, 32), {}),
    ((32, 32, 32), {}),
    ((32, 0, 32), {}),
    ((32, 32, 32), {}),
    ((0, 0, 0), {}),
    ((1, 1, 1), {}),
    ((0, 32, 0), {"floor": 0}),
    ((32, 0, 32), {"n0": 0}),
    ((32, 32, 32), {}),
    ((0, 1, 32), {}),
    ((32, 32, 32), {}),
]


def zero_count_records(seed):
    """Strong correlations that come with a bin count of 0 and must be skipped.

    Each one is a quarter turn off its crossover's track, so a filter that takes it moves far
    from the model. Single-bin correlations beside them must still be measured.
    """
    rng = random.Random(seed)
    smoother = kalman.Smoother()
    truth = [0.2, -0.1, 0.35]
    tag = rng.randrange(64)
    previous_tag = None
    records = []

    for index, (counts, settings) in enumerate(ZERO_COUNT_PLAN):
        config = dict(DEFAULT_CONFIG, **settings)
        truth = [(t + rng.gauss(0, 0.003)) % 1.0 for t in truth]
        xc = []
        for k, count in enumerate(counts):
            if count == 0:
                re, im = correlation(truth[k] + 0.25, 2 ** 22, rng)
            elif count == 1:
                re, im = correlation(truth[k], 2 ** 16, rng)
            else:
                re, im = correlation(truth[k], 2 ** 20, rng)
            xc.append((re, im, count))

        first = index == 0
        if first:
            smoother.restart()
        result = measure(smoother, xc, config)
        gap = rng.choice([0, 0, rng.randrange(1, 200)])
        records.append(taken_record(xc, config, result, first, not first, tag, previous_tag, False, gap))
        previous_tag = tag
        tag = (tag + 1) % 64
    return records


# Resets, each followed by a block whose time 0 comes the given number of cycles after the first
# cycle out of reset, with or without a restart. A reset comes the given number of cycles after time
# 0 of the block before: in the vectoring passes, the updates, the rotations, the output or between
# blocks. Within 11 cycles the block's first vectoring start comes before a pass started in the
# first cycle out of reset could end.
RESET_START_PLAN = [
    (3, 0, False),
    (40, 0, True),
    (150, 0, False),
    (700, 0, True),
    (20, 1, False),
    (100, 2, True),
    (245, 7, False),
    (400, 8, False),
    (60, 11, True),
    (180, 12, False),
    (30, 13, False),
    (900, 19, True),
    (90, 20, False),
    (500, 21, False),
]


def reset_start_records(seed):
    """Blocks taken in the first cycles out of a reset, and the block after each."""
    rng = random.Random(seed)
    smoother = kalman.Smoother()
    config = dict(DEFAULT_CONFIG)
    truth = [0.3, -0.45, 0.05]
    tag = rng.randrange(64)
    previous_tag = None
    records = []

    def block(first, after_reset, gap):
        nonlocal truth, previous_tag, tag
        truth = [(t + 0.002 + rng.gauss(0, 0.003)) % 1.0 for t in truth]
        xc = [(*correlation(t, 2 ** rng.uniform(12, 22), rng), 32) for t in truth]
        if first:
            smoother.restart()
        result = measure(smoother, xc, config)
        untagged = after_reset and not first
        output = previous_tag is not None or untagged
        records.append(taken_record(xc, config, result, first, output, tag, previous_tag, untagged, gap, after_reset))
        previous_tag = tag
        tag = (tag + 1) % 64

    block(True, False, 0)
    block(False, False, 0)
    for reset_at, gap, first in RESET_START_PLAN:
        records.append([RESET | reset_at << 20] + [0] * (WORDS - 1))
        smoother.restart()
        previous_tag = None
        tag = (tag + 1) % 64
        block(first, True, gap)
        block(False, False, rng.choice([0, rng.randrange(1, 100)]))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path")
    parser.add_argument("seed", nargs="?", type=int, default=1)
    parser.add_argument("blocks", nargs="?", type=int, default=300)
    parser.add_argument("--case", choices=["random", "zero_count", "reset_start"], default="random")
    args = parser.parse_args()

    if args.case == "zero_count":
        records = zero_count_records(args.seed)
    elif args.case == "reset_start":
        records = reset_start_records(args.seed)
    else:
        records = random_records(args.seed, args.blocks)
    with open(args.path, "w") as out:
        out.write(f"{len(records):08x}\n")
        for words in records:
            for word in words:
                out.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
