#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from fixed seeds."""

import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

import pnt_model  # noqa: E402
import xcorr  # noqa: E402
from pnt_model import BANDS, BINS, CROSS_BINS, CROSSOVERS  # noqa: E402

CASE_DIR = os.path.join(pnt_model.ROOT, "tests", "cases")

STRIDE = BINS - CROSS_BINS
WIDE_BINS = BANDS * BINS - CROSSOVERS * CROSS_BINS
FULL_SCALE = 32768

# tone level -10 dBFS, common noise about -27 dBFS per component
TONE_AMPLITUDE = 0.316 * FULL_SCALE
COMMON_NOISE = 1500.0
BAND_NOISE = 100.0

# weak crossover signal, about 3 LSB rms per component after a shift of 7
WEAK_NOISE = 400.0

NO_BLOCK = 0xFFFFFFFF
STATUS_WORD = 16
STATUS_PRESENT = 31

# every case starts from the register reset values
BASE_CONFIG = pnt_model.reset_config()


def crossover_bins(k):
    start = (k + 1) * STRIDE
    return range(start, start + CROSS_BINS)


def quantize(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(value))))


def pick_tones(rng, count, amplitude):
    tones = []
    for _ in range(count):
        position = rng.randrange(WIDE_BINS)
        level = amplitude * rng.uniform(0.5, 1.0)
        tones.append((position, level, rng.random(), rng.uniform(-0.5, 0.5)))
    return tones


def wideband(rng, count, tones, noise):
    spectra = []
    for block in range(count):
        spectrum = [complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise)) for _ in range(WIDE_BINS)]
        for position, level, phase, step in tones:
            spectrum[position] += level * cmath.exp(2j * math.pi * (phase + step * block))
        spectra.append(spectrum)
    return spectra


def channelize(rng, spectra, lo_phases, noise):
    """Cut the common spectrum into four overlapping bands, apply each LO and add the band's own noise."""
    blocks = []
    for spectrum, phases in zip(spectra, lo_phases):
        block = []
        for band in range(BANDS):
            lo = cmath.exp(2j * math.pi * phases[band])
            bins = []
            for j in range(BINS):
                value = spectrum[band * STRIDE + j] * lo
                value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
                bins.append((quantize(value.real), quantize(value.imag)))
            block.append(bins)
        blocks.append(block)
    return blocks


def random_walk(rng, count, start, rms):
    phases = []
    phase = start
    for _ in range(count):
        phases.append(phase)
        phase += rng.gauss(0.0, rms)
    return phases


class Case:
    def __init__(self, name, seed, blocks, lo_phases, config, second=None, second_from=None, looped=False):
        self.name = name
        self.seed = seed
        self.blocks = blocks
        self.lo_phases = lo_phases
        self.config = config
        self.second = second
        self.second_from = second_from
        self.looped = looped
        self.expected_skips = [[False] * CROSSOVERS for _ in blocks]
        self.notes = []
        pnt_model.check_bins(blocks, 16)

        # a looped case is sent over and over, so block 0 follows the last block
        sequence = blocks + blocks[:1] if looped else blocks
        self.outputs, self.results = pnt_model.run(sequence, config, second, second_from)
        pnt_model.check_bins(self.outputs, 17)

    def config_words(self):
        words = [0] * 32
        words[0] = len(self.blocks)
        words[1] = len(self.outputs)
        words[2] = 0
        for index, key in enumerate(pnt_model.CONFIG_KEYS):
            words[3 + index] = self.config[key]
        if self.second is None:
            words[9] = NO_BLOCK
        else:
            words[9] = self.second_from
            for index, key in enumerate(pnt_model.CONFIG_KEYS):
                words[10 + index] = self.second[key]
        if not self.looped:
            words[STATUS_WORD:STATUS_WORD + len(pnt_model.STATUS_REGISTERS)] = self.status_words()
            words[STATUS_PRESENT] = 1
        return words

    def status_words(self):
        """Status registers once the output has ended, from the update with the last input block."""
        return pnt_model.status_registers(self.results[len(self.blocks) - 1])

    def files(self):
        config = "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in self.config_words())
        inputs = []
        for block in self.blocks:
            for bins in block:
                inputs.extend(f"{(i & 0xFFFF) << 16 | (q & 0xFFFF):08x}\n" for i, q in bins)
        outputs = []
        for block in self.outputs:
            for bins in block:
                outputs.extend(f"{(i & 0x1FFFF) << 17 | (q & 0x1FFFF):09x}\n" for i, q in bins)
        return [
            (f"{self.name}.cfg.hex", config),
            (f"{self.name}.in.hex", "".join(inputs)),
            (f"{self.name}.out.hex", "".join(outputs)),
        ]

    def summary(self):
        skipped = sum(sum(result["skipped"]) for result in self.results[:len(self.blocks)])
        parts = [f"seed {self.seed}", f"{len(self.blocks)} blocks in", f"{len(self.outputs)} out",
                 f"{skipped} skipped"] + self.notes
        return f"{self.name}: " + ", ".join(parts)


def workload():
    seed = 1
    count = 20
    rng = random.Random(seed)
    tones = pick_tones(rng, 8, TONE_AMPLITUDE)
    spectra = wideband(rng, count, tones, COMMON_NOISE)

    # phase noise on every LO, and band 2 drifting in frequency
    walks = [random_walk(rng, count, rng.random(), 0.003) for _ in range(BANDS)]
    lo_phases = []
    for block in range(count):
        phases = [walks[band][block] for band in range(BANDS)]
        phases[2] += 0.004 * block + 0.5 * 0.0006 * block * block
        lo_phases.append(phases)

    blocks = channelize(rng, spectra, lo_phases, BAND_NOISE)
    return Case("workload", seed, blocks, lo_phases, BASE_CONFIG)


def offsets():
    seed = 2
    count = 6
    rng = random.Random(seed)
    tones = pick_tones(rng, 8, TONE_AMPLITUDE)
    spectra = wideband(rng, count, tones, COMMON_NOISE)

    # constant offsets against band 0, all four LOs wandering together
    offset = (0.0, 0.1, -0.2, 0.35)
    common = random_walk(rng, count, rng.random(), 0.003)
    lo_phases = [[common[block] + offset[band] for band in range(BANDS)] for block in range(count)]

    # little band noise, so the residual shows the coefficient's rounding
    blocks = channelize(rng, spectra, lo_phases, 16.0)
    config = dict(BASE_CONFIG)
    config["shift"] = 5
    case = Case("offsets", seed, blocks, lo_phases, config)

    residual = pnt_model.check_alignment(case.outputs)
    error = pnt_model.check_theta(case.results, lo_phases)
    case.notes.append(f"crossover residual {residual:.5f} turn, band phase error {error:.5f} turn")
    return case


def quiet():
    seed = 3
    count = 10
    rng = random.Random(seed)
    tones = pick_tones(rng, 8, TONE_AMPLITUDE)
    tones = [tone for tone in tones if not any(tone[0] in crossover_bins(k) for k in (0, 2))]
    spectra = wideband(rng, count, tones, COMMON_NOISE)
    walks = [random_walk(rng, count, rng.random(), 0.001) for _ in range(BANDS)]
    lo_phases = [[walks[band][block] for band in range(BANDS)] for block in range(count)]

    # Crossover 0 is silent in blocks 3 to 5 because its update follows its vectoring most closely.
    # Crossover 2 has band noise only in blocks 4 to 6.
    silent = range(3, 6)
    noise_only = range(4, 7)
    for block in silent:
        for position in crossover_bins(0):
            spectra[block][position] = 0j
    for block in noise_only:
        for position in crossover_bins(2):
            spectra[block][position] = 0j

    # weak common signal in crossovers 0 and 1 up to the last block
    weak = range(7, 10)
    weak_crossovers = (0, 1)
    for block in weak:
        for k in weak_crossovers:
            for position in crossover_bins(k):
                spectra[block][position] = complex(rng.gauss(0.0, WEAK_NOISE), rng.gauss(0.0, WEAK_NOISE))

    blocks = channelize(rng, spectra, lo_phases, BAND_NOISE)
    for block in silent:
        for j in range(CROSS_BINS):
            blocks[block][0][STRIDE + j] = (0, 0)
            blocks[block][1][j] = (0, 0)

    # The floor is the largest |C| * K of the weak crossovers, so that one of them sits exactly on it.
    config = dict(BASE_CONFIG)
    config["shift"] = 7
    weak_magnitudes = []
    for block in weak:
        _, measurements = pnt_model.measure(blocks[block], config["shift"])
        for k in weak_crossovers:
            _, mag, shift, _ = measurements[k]
            weak_magnitudes.append((mag << 7) >> shift)
    config["floor"] = max(weak_magnitudes)

    case = Case("quiet", seed, blocks, lo_phases, config)
    for block in range(count):
        case.expected_skips[block] = [block in silent, False, block in noise_only]
        for k in weak_crossovers:
            case.expected_skips[block][k] |= block in weak
    pnt_model.check_skips(case.results, case.expected_skips)
    for block in silent:
        real, imag, _, _, total = case.results[block]["correlation"][0]
        if (real, imag, total) != (0, 0, CROSS_BINS):
            raise AssertionError(f"quiet block {block}: correlation ({real}, {imag}) over {total} bins")

    # the weak crossovers must be skipped by the floor test alone
    for block in weak:
        for k in weak_crossovers:
            _, mag, shift, total = case.results[block]["measurement"][k]
            magnitude = (mag << 7) >> shift
            if total == 0 or mag < 1 << 17 or magnitude > config["floor"]:
                raise AssertionError(f"quiet block {block} crossover {k}: count {total}, mag {mag}, "
                                     f"|C| * K {magnitude} against floor {config['floor']}")
    strong = [(result["measurement"][k][1] << 7) >> result["measurement"][k][2]
              for result in case.results for k in range(CROSSOVERS) if not result["skipped"][k]]
    if min(strong) < 4 * config["floor"]:
        raise AssertionError(f"quiet: a measured crossover has |C| * K {min(strong)} near the floor")
    case.notes.append(f"crossovers 0 and 1 |C| * K {min(weak_magnitudes)} to {max(weak_magnitudes)} in blocks "
                      f"{weak[0]} to {weak[-1]}, floor {config['floor']}, smallest measured {min(strong)}")
    return case


def commit():
    seed = 4
    count = 10
    rng = random.Random(seed)
    tones = pick_tones(rng, 8, TONE_AMPLITUDE)
    spectra = wideband(rng, count, tones, COMMON_NOISE)
    walks = [random_walk(rng, count, rng.random(), 0.003) for _ in range(BANDS)]
    lo_phases = [[walks[band][block] for band in range(BANDS)] for block in range(count)]
    blocks = channelize(rng, spectra, lo_phases, BAND_NOISE)

    # shift 3 then 2, N0 up 64 times, band 2 left unrotated
    first = dict(BASE_CONFIG)
    first["shift"] = 3
    second = dict(first)
    second["shift"] = 2
    second["n0"] = first["n0"] * 64
    second["control"] = first["control"] & ~0x4
    return Case("commit", seed, blocks, lo_phases, first, second, 5)


def saturate():
    seed = 5
    count = 5
    rng = random.Random(seed)

    # overdriven channel, clipped at the channelizer's output
    tones = pick_tones(rng, 8, 4 * FULL_SCALE)
    spectra = wideband(rng, count, tones, FULL_SCALE)

    # odd eighths of a turn make cos and sin equal in size, the largest rotator result
    offset = (0.0, 0.125, 0.375, -0.125)
    lo_phases = [[0.01 * block + offset[band] for band in range(BANDS)] for block in range(count)]
    blocks = channelize(rng, spectra, lo_phases, BAND_NOISE)

    corners = [(FULL_SCALE - 1, FULL_SCALE - 1), (-FULL_SCALE, -FULL_SCALE),
               (FULL_SCALE - 1, -FULL_SCALE), (-FULL_SCALE, FULL_SCALE - 1)]
    for block in blocks:
        for bins in block:
            for j in range(64, 64 + 4 * len(corners)):
                bins[j] = corners[j % len(corners)]

    # shift 4 so that the 10-bit rounding saturates at both ends
    config = dict(BASE_CONFIG)
    config["shift"] = 4
    case = Case("saturate", seed, blocks, lo_phases, config)

    rounded = set()
    for block in blocks:
        for k in range(CROSSOVERS):
            crossover = block[k][STRIDE:] + block[k + 1][:CROSS_BINS]
            for pair in crossover:
                for value in pair:
                    rounded.add((value + (1 << (config["shift"] - 1))) >> config["shift"])
    if max(rounded) <= 511 or min(rounded) >= -512:
        raise AssertionError(f"saturate: rounded crossover values span only {min(rounded)} to {max(rounded)}")
    largest = max(abs(value) for block in case.outputs for bins in block for pair in bins for value in pair)
    if largest < 1 << 15:
        raise AssertionError(f"saturate: largest output {largest} fits 16 bits")
    case.notes.append(f"rounded crossover values {min(rounded)} to {max(rounded)}, largest output {largest}")
    return case


def steady():
    seed = 6
    count = 8
    rng = random.Random(seed)
    blocks = []
    for _ in range(count):
        block = []
        for band in range(BANDS):
            block.append([(rng.randrange(-FULL_SCALE, FULL_SCALE), rng.randrange(-FULL_SCALE, FULL_SCALE))
                          for _ in range(BINS)])
        blocks.append(block)

    # Crossover values of -1 and 0 round to 0 at shift 1, so every correlation and power is 0, every
    # measurement is skipped and the band phases keep their restart value. A rounding offset that is
    # lost turns each -1 into a power of 1.
    for block in blocks:
        for k in range(CROSSOVERS):
            for j in range(CROSS_BINS):
                block[k][STRIDE + j] = (rng.randrange(-1, 1), rng.randrange(-1, 1))
                block[k + 1][j] = (rng.randrange(-1, 1), rng.randrange(-1, 1))

    config = dict(BASE_CONFIG)
    config["shift"] = 1
    case = Case("steady", seed, blocks, None, config, looped=True)
    for result in case.results:
        empty = all(correlation[:4] == (0, 0, 0, 0) for correlation in result["correlation"])
        if not empty or not all(result["skipped"]) or any(result["theta"]):
            raise AssertionError(f"steady block {result['block']}: correlations {result['correlation']}, "
                                 f"skipped {result['skipped']}, theta {result['theta']}")
    return case


def rounding_shifts(case):
    """CORR_SHIFT values at which some crossover value of the case needs the rounding offset."""
    schedule = pnt_model.Schedule(case.config, case.second, case.second_from)
    shifts = set()
    for index, block in enumerate(case.blocks):
        shift = schedule.at(index)["shift"]
        if shift == 0:
            continue
        for k in range(CROSSOVERS):
            for pair in block[k][STRIDE:] + block[k + 1][:CROSS_BINS]:
                if any(xcorr.round10(value, shift) != max(-512, min(511, value >> shift)) for value in pair):
                    shifts.add(shift)
                    break
    return shifts


def check_shift_spread(cases):
    """Every nonzero CORR_SHIFT must meet a crossover value whose rounding depends on its offset bit."""
    covered = set()
    for case in cases:
        covered |= rounding_shifts(case)
    missing = sorted(set(range(1, 8)) - covered)
    if missing:
        raise AssertionError("no case rounds a crossover value with its offset at CORR_SHIFT "
                             + ", ".join(str(shift) for shift in missing))
    return sorted(covered)


CASES = {
    "workload": workload,
    "offsets": offsets,
    "quiet": quiet,
    "commit": commit,
    "saturate": saturate,
    "steady": steady,
}


def build(name):
    return CASES[name]()


def stale_files():
    stale = []
    for name in CASES:
        for filename, text in build(name).files():
            path = os.path.join(CASE_DIR, filename)
            try:
                with open(path) as existing:
                    if existing.read() != text:
                        stale.append(filename)
            except FileNotFoundError:
                stale.append(filename)
    return stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default: " + ", ".join(CASES))
    parser.add_argument("--directory", default=CASE_DIR, help="output directory")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    cases = [build(name) for name in arguments.names or list(CASES)]
    if not arguments.names:
        check_shift_spread(cases)

    os.makedirs(arguments.directory, exist_ok=True)
    for case in cases:
        for filename, text in case.files():
            with open(os.path.join(arguments.directory, filename), "w", newline="\n") as output:
                output.write(text)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
