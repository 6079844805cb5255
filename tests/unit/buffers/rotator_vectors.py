#!/usr/bin/env python3
"""Write stimulus and expected output of the rotator unit testbench, one pair of files per width."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import rotator  # noqa: E402

CYCLES = 4000
RESET_CYCLES = range(2500, 2502)
CORNER_BINS = [-32768, 32767, 0, -1, 1]

# what a directed bin exercises, as the testbench names it
TAG_PLAIN = 0
TAG_FIRST_AFTER_GAP = 1
TAG_LAST_BEFORE_GAP = 5
TAG_LOAD_OFFSET = 9
TAG_INNER_GAP = 15
TAG_AFTER_RESET = 18
TAG_FIRST_AFTER_RESET = 19
TAG_DURING_RESET = 20
LOAD_OFFSETS = range(-3, 3)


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


def directed_cycles(width, rng):
    """Block starts after gaps of 0 to 3 cycles, loads next to a block start, gaps inside a
    block and resets in mid-block, as a list of per-cycle controls."""
    one = 1 << (width - 2)
    angle = [0.0]
    cycles = []

    def fresh_pair():
        # every new pair turns by a different angle, so that each switch changes the result
        angle[0] += 1.1
        return round(one * math.cos(angle[0])), round(one * math.sin(angle[0]))

    def idle(count=1, **controls):
        for _ in range(count):
            cycles.append(dict(valid=0, sob=0, **controls))

    def bins(count, sob=0, tag=TAG_PLAIN):
        for index in range(count):
            first = sob and index == 0
            cycles.append(dict(valid=1, sob=1 if first else 0, tag=tag if index == 0 else TAG_PLAIN,
                               bin=(rng.randint(-32768, 32767), rng.randint(-32768, 32767))))

    def load(offset, pair):
        cycles[offset].update(load=pair)

    # a first block on its own pair
    idle(1, load=fresh_pair())
    idle(3)
    bins(4, sob=1)

    # the previous block ends and the next begins after 0 to 3 idle cycles, with a new pair
    # loaded during the previous block
    for gap in range(4):
        idle(2)
        bins(2, sob=1)
        load(-2, fresh_pair())
        bins(3)
        cycles[-1]["tag"] = TAG_LAST_BEFORE_GAP + gap
        idle(gap)
        bins(4, sob=1, tag=TAG_FIRST_AFTER_GAP + gap)

    # one load from 3 cycles before to 2 cycles after a block start that follows its
    # predecessor after 2 idle cycles
    for offset in LOAD_OFFSETS:
        idle(4)
        bins(5, sob=1)
        idle(2)
        start = len(cycles)
        bins(6, sob=1, tag=TAG_LOAD_OFFSET + offset - LOAD_OFFSETS[0])
        cycles[start + offset]["load"] = fresh_pair()

    # gaps of 1 to 3 cycles inside a block, with a load in one of them
    idle(3)
    bins(2, sob=1)
    for gap in (1, 2, 3, 1, 1, 3, 2):
        idle(gap)
        bins(2, tag=TAG_INNER_GAP + gap - 1)
    load(-4, fresh_pair())
    idle(1)
    idle(1, load=fresh_pair())
    idle(1)
    bins(2, sob=1)

    # a one-cycle reset in mid-block that is offered a bin, then the block goes on
    idle(4)
    bins(6, sob=1)
    cycles.append(dict(valid=1, sob=0, reset=1, tag=TAG_DURING_RESET, bin=(32767, -32768)))
    bins(4, tag=TAG_AFTER_RESET)

    # a two-cycle reset in mid-block, and a block that starts in the first cycle after it with
    # a load in that cycle
    idle(2)
    bins(3, sob=1)
    load(-1, fresh_pair())
    bins(5)
    idle(1, reset=1)
    cycles.append(dict(valid=1, sob=1, reset=1, tag=TAG_DURING_RESET, bin=(-32768, 32767)))
    bins(4, sob=1, tag=TAG_FIRST_AFTER_RESET)
    load(-4, fresh_pair())
    idle(3)
    bins(4, sob=1)
    idle(6)
    return cycles


def write_width(width, folder, seed):
    rng = random.Random(seed * 100 + width)
    unit = rotator.unit_coefficient(width)
    directed = directed_cycles(width, rng)
    shadow = unit
    live = unit
    upcoming = unit
    stimulus = []
    results = []
    block_left = 0
    load_cos, load_sin = unit
    last_bin = None

    for cycle in range(CYCLES):
        tag = TAG_PLAIN
        reset = 0
        i, q = random_bin(rng)
        enable = 1 if rng.random() < 0.8 else 0
        load = 1 if rng.random() < 0.04 else 0
        if load:
            load_cos, load_sin = coefficient_pairs(width, rng)
        else:
            # the coefficient lines carry other values between loads, as the CORDIC's outputs do
            load_cos, load_sin = rng.getrandbits(width), rng.getrandbits(width)

        # a few cycles after reset with no traffic, the directed cycles, then random blocks with
        # stalls and gaps
        if cycle < 8:
            valid, sob = 0, 0
        elif cycle < 8 + len(directed):
            controls = directed[cycle - 8]
            valid, sob = controls["valid"], controls["sob"]
            tag = controls.get("tag", TAG_PLAIN)
            reset = controls.get("reset", 0)
            i, q = controls.get("bin", (i, q))
            enable = 1
            load = 1 if "load" in controls else 0
            if load:
                load_cos, load_sin = controls["load"]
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

        # A reset returns every pair to 1.0 and takes no bin. The testbench drops the bins still
        # in flight, because how many there are depends on the rotator's latency.
        if cycle in RESET_CYCLES:
            valid, sob, load, reset = 0, 0, 0, 1
            block_left = 0
        if reset:
            shadow = live = upcoming = unit
            last_bin = None
        taken = valid and not reset

        # The first bin of a block takes the pair registered a cycle earlier from the shadow pair,
        # or 1.0 when rotation is off. The results with the switch one bin late (at the first bin)
        # and one bin early (at the bin before it) are kept for the fault runs.
        late = None
        if taken and sob:
            late = rotator.rotate_bin(i, q, live[0], live[1], width)
            if last_bin is not None:
                index, last_i, last_q = last_bin
                early = rotator.rotate_bin(last_i, last_q, upcoming[0], upcoming[1], width)
                results[index]["early"] = early
            live = upcoming
        out_i, out_q = rotator.rotate_bin(i, q, live[0], live[1], width)
        upcoming = shadow if enable else unit
        if load:
            shadow = (load_cos, load_sin)

        word = (i & 0xFFFF) << 16 | (q & 0xFFFF)
        word |= sob << 32 | valid << 33 | enable << 34 | load << 35 | reset << 36
        word |= (load_cos & 0xFFFF) << 48 | (load_sin & 0xFFFF) << 64
        stimulus.append(word)
        if late is None:
            late = (out_i, out_q)
        results.append(dict(valid=taken, sob=taken and sob, tag=tag, result=(out_i, out_q), late=late,
                            early=(out_i, out_q)))
        if taken:
            last_bin = (cycle, i, q)

    # a directed switch that leaves the result unchanged would test nothing
    for cycle, entry in enumerate(results):
        if TAG_FIRST_AFTER_GAP <= entry["tag"] < TAG_LOAD_OFFSET:
            other = entry["late"] if entry["sob"] else entry["early"]
            if other == entry["result"]:
                sys.exit(f"rotator_vectors: the switch at cycle {cycle} of width {width} changes no result")

    with open(os.path.join(folder, f"rotator_{width}.stim.hex"), "w") as stream:
        stream.writelines(f"{word:024x}\n" for word in stimulus)
    with open(os.path.join(folder, f"rotator_{width}.expect.hex"), "w") as stream:
        stream.writelines(f"{expect_word(entry):048x}\n" for entry in results)


def packed(pair):
    return (pair[0] & 0x1FFFF) << 17 | (pair[1] & 0x1FFFF)


def expect_word(entry):
    word = entry["sob"] << 34 | entry["valid"] << 35 | entry["tag"] << 40
    if entry["valid"]:
        word |= packed(entry["result"]) | packed(entry["late"]) << 64 | packed(entry["early"]) << 128
    return word


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    for width in range(10, 15):
        write_width(width, folder, seed)


if __name__ == "__main__":
    main()
