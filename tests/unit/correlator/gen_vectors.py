#!/usr/bin/env python3
"""Writes the correlator unit testbench stimulus, cycle by cycle, with the
outputs that the model expects in each cycle."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import xcorr  # noqa: E402

# cycles from the presentation of bin 511 to xc_done
DONE_DELAY = 7
# a write reaches the store unless a reset falls in these cycles after its bin
WRITE_DELAY = 3


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.shift = 6
        self.tag = 0

    def idle(self, count, reset=False):
        for _ in range(count):
            self.cycles.append(dict(rst=int(reset), valid=0, abort=0, shift=self.shift, index=0,
                                    block=self.tag, lower=self.rng.getrandbits(32),
                                    upper=self.rng.getrandbits(32)))

    def bin_value(self, style):
        if style == "full":
            return self.rng.choice([0x7FFF, 0x8000, 0x7FFE, 0x8001, 0x0000, 0xFFFF])
        if style == "small":
            return self.rng.randrange(-300, 300) & 0xFFFF
        return self.rng.getrandbits(16)

    def block(self, first=0, last=511, stall=0.0, long_stall=0.0, abort_at=None, shift=None,
              style="random", advance=True):
        """One block from bin first to bin last, with the tag of the current block."""
        for index in range(first, last + 1):
            while self.rng.random() < stall:
                self.idle(1)
            if self.rng.random() < long_stall:
                self.idle(self.rng.randrange(20, 60))
            aborted = abort_at == index
            self.cycles.append(dict(rst=0, valid=1, abort=int(aborted), shift=self.shift, index=index,
                                    block=self.tag,
                                    lower=(self.bin_value(style) << 16) | self.bin_value(style),
                                    upper=(self.bin_value(style) << 16) | self.bin_value(style)))
            # the register file switches the setting on the edge after the sob
            if index == 0 and shift is not None:
                self.shift = shift
            if aborted:
                return
        if advance and last == 511:
            self.tag = (self.tag + 1) % 64


def expected(cycles):
    """Output values in each cycle, as the model gives them."""
    model = xcorr.Correlator()
    resets = [c["rst"] for c in cycles]
    shifts = [c["shift"] for c in cycles] + [cycles[-1]["shift"]]
    outputs = [None] * len(cycles)
    done_at = {}
    collecting = False

    def reset_within(start, count):
        return any(resets[start:start + count + 1])

    for t, c in enumerate(cycles):
        if c["rst"] or c["abort"]:
            collecting = False
        if c["rst"] or c["abort"] or not c["valid"]:
            continue
        index = c["index"]
        shift = shifts[t + 1]
        lower = (c["lower"] >> 16, c["lower"] & 0xFFFF)
        upper = (c["upper"] >> 16, c["upper"] & 0xFFFF)
        lower = tuple(v - (1 << 16) if v & 0x8000 else v for v in lower)
        upper = tuple(v - (1 << 16) if v & 0x8000 else v for v in upper)
        if index < 32:
            if not reset_within(t, WRITE_DELAY):
                model.upper(index, upper[0], upper[1], shift, c["block"])
        elif index >= 480:
            model.lower(index, lower[0], lower[1], shift, c["block"])
            if index == 480:
                collecting = True
            if index == 511:
                if collecting and not reset_within(t, DONE_DELAY - 1):
                    done_at[t + DONE_DELAY] = model.results()
                collecting = False

    held = (0, 0, 0, 0, 0)
    for t in range(len(cycles)):
        done = t in done_at
        if done:
            held = done_at[t]
        if t > 0 and cycles[t - 1]["rst"]:
            held = (0, 0, 0, 0, 0)
            done = False
        outputs[t] = (int(done),) + held
    return outputs, len(done_at)


def line(c, out):
    done, re, im, pa, pb, count = out
    fields = [(c["rst"], 1), (c["valid"], 1), (c["abort"], 1), (c["shift"], 1), (c["index"], 3),
              (c["block"], 2), (c["lower"], 8), (c["upper"], 8), (done, 1),
              (re & ((1 << 26) - 1), 7), (im & ((1 << 26) - 1), 7), (pa, 7), (pb, 7), (count, 2)]
    return "".join(f"{value:0{digits}x}" for value, digits in fields)


def build(rng):
    s = Stimulus(rng)
    s.idle(3, reset=True)
    s.idle(2)

    # whole blocks, back to back, then with stalls and every shift
    for shift in (6, 6, 0, 7, 3):
        s.block(shift=shift)
    for shift in (1, 2, 4, 5, 7, 0):
        s.block(stall=0.3, long_stall=0.01, shift=shift)

    # saturation at shift 0 and full scale at the largest shift
    s.block(shift=0, style="full")
    s.block(shift=7, style="full")
    s.block(shift=0, style="full", stall=0.2)

    # abandoned blocks: in the upper crossover, in the lower crossover, at bin 511
    s.block(last=20, abort_at=20, shift=5)
    s.idle(4)
    s.block(shift=5)
    s.block(last=495, abort_at=495)
    s.idle(10)
    s.block(abort_at=511)
    s.idle(3)
    s.block(stall=0.1)

    # blocks whose upper bins were never written, or only partly
    s.tag = (s.tag + 1) % 64
    s.block(first=100, advance=True)
    s.tag = (s.tag + 1) % 64
    s.block(first=10, advance=True)
    s.block(style="small", shift=0)

    # reset in mid-block and in the tail, then a block right after it
    s.block(last=300)
    s.idle(1, reset=True)
    s.block(shift=2)
    s.cycles[-1]["abort"] = 0
    s.idle(3)
    s.cycles[-2]["rst"] = 1
    s.block(shift=3)
    s.idle(12)
    return s.cycles


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cycles = build(rng)
    outputs, dones = expected(cycles)
    with open(out, "w") as f:
        for c, o in zip(cycles, outputs):
            f.write(line(c, o) + "\n")
        f.write("f" + "0" * 55 + "\n")
    print(len(cycles), "cycles", dones, "results")


if __name__ == "__main__":
    main()
