#!/usr/bin/env python3
"""Block-level model of the phase-noise tracker, bit-exact with the RTL at its ports."""

import argparse
import cmath
import hashlib
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
if HERE not in sys.path:
    sys.path.insert(0, HERE)

import cordic  # noqa: E402
import kalman  # noqa: E402
import rotator  # noqa: E402
import xcorr  # noqa: E402

BANDS = 4
CROSSOVERS = 3
PHASE_MODULUS = 1 << 24

CONFIG_KEYS = ("shift", "n0", "floor", "q_phase", "q_step", "control")

# smoothed crossover phases must bring the bands back within this much of band 0
ALIGNMENT_TOLERANCE = 0.002


def package_constant(name):
    path = os.path.join(ROOT, "rtl", "pnt_pkg.sv")
    with open(path) as source:
        text = source.read()
    match = re.search(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+" + name + r"\s*=\s*([^;]+);", text)
    if not match:
        raise LookupError(f"{name} not found in {path}")
    value = match.group(1).strip().replace("_", "")
    based = re.fullmatch(r"(\d*)'([hdb])([0-9a-fA-F]+)", value)
    if based:
        return int(based.group(3), {"h": 16, "d": 10, "b": 2}[based.group(2)])
    return int(value)


COEF_WIDTH = package_constant("COEF_WIDTH")
BINS = package_constant("BINS")
CROSS_BINS = package_constant("CROSS_BINS")


def reset_config():
    return {
        "shift": 6,
        "n0": package_constant("N0_RESET"),
        "floor": package_constant("FLOOR_RESET"),
        "q_phase": package_constant("Q_PHASE_RESET"),
        "q_step": package_constant("Q_STEP_RESET"),
        "control": 0xE,
    }


class Schedule:
    """Configuration in force for each input block.

    The correlators take the second configuration at the sob of block `second_from`, the smoother at
    that block's T0 (so from the update with its measurement on), and the rotators at that block's
    output sob. All three therefore switch on the same block index.
    """

    def __init__(self, first, second=None, second_from=None):
        self.first = dict(first)
        self.second = dict(second) if second is not None else None
        self.second_from = second_from if second is not None else None

    def at(self, block):
        if self.second_from is not None and block >= self.second_from:
            return self.second
        return self.first


def smoother_config(config):
    return {key: config[key] for key in ("n0", "floor", "q_phase", "q_step")}


def measure(block, shift):
    correlations = []
    measurements = []
    for k in range(CROSSOVERS):
        result = xcorr.correlate(block[k], block[k + 1], shift)
        correlations.append(result)
        real, imag, _, _, count = result
        angle, mag, shift_out = cordic.vector(real, imag)
        measurements.append((angle, mag, shift_out, count))
    return correlations, measurements


def block_results(blocks, first, second=None, second_from=None):
    """Per-block correlator, CORDIC and smoother results, block 0 being the first after lock."""
    schedule = Schedule(first, second, second_from)
    smoother = kalman.Smoother()
    smoother.restart()
    results = []
    for index, block in enumerate(blocks):
        config = schedule.at(index)
        correlations, measurements = measure(block, config["shift"])
        update = smoother.update(measurements, smoother_config(config))

        # band phases are running sums of the lag phases
        lag = update["lag_phase"]
        sums = [lag[0] % PHASE_MODULUS]
        for k in (1, 2):
            sums.append((sums[-1] + lag[k]) % PHASE_MODULUS)
        if list(update["theta"]) != sums:
            raise AssertionError(f"block {index}: theta {update['theta']} is not the sum of lag phases {lag}")

        result = dict(update)
        result["block"] = index
        result["correlation"] = correlations
        result["measurement"] = measurements
        result["config"] = config
        results.append(result)
    return results


def coefficients(theta):
    return cordic.rotate((theta >> 8) & 0xFFFF, COEF_WIDTH)


def output_block(block, theta, control):
    bands = [[rotator.pass_bin(i, q) for i, q in block[0]]]
    for band in range(1, BANDS):
        if control >> band & 1:
            cos, sin = coefficients(theta[band - 1])
            bands.append([rotator.rotate_bin(i, q, cos, sin, COEF_WIDTH) for i, q in block[band]])
        else:
            bands.append([rotator.pass_bin(i, q) for i, q in block[band]])
    return bands


def run(blocks, first, second=None, second_from=None):
    """Expected output blocks and the per-block results for input blocks received after lock.

    Block m is output after the update with the measurement of block m+1, so n input blocks give
    n-1 output blocks, the first of them from input block 0.
    """
    results = block_results(blocks, first, second, second_from)
    schedule = Schedule(first, second, second_from)
    outputs = []
    for index in range(len(blocks) - 1):
        theta = results[index + 1]["theta"]
        outputs.append(output_block(blocks[index], theta, schedule.at(index)["control"]))
    return outputs, results


# status registers in address order, as the register file packs them
STATUS_REGISTERS = tuple(
    f"XC{k}_{field}" for k in range(CROSSOVERS) for field in ("PHASE", "MEASURE", "MAG", "POWER")
) + tuple(f"BAND{band}_PHASE" for band in range(1, BANDS))


def status_registers(result):
    """Values of STATUS_REGISTERS after the update of one block, while no newer one has run."""
    words = []
    for k in range(CROSSOVERS):
        _, _, power_lower, power_upper, _ = result["correlation"][k]
        angle, mag, shift, count = result["measurement"][k]
        words.append(result["lag_phase"][k] & 0xFFFFFF)
        words.append(int(result["skipped"][k]) << 31 | (shift & 0x1F) << 16 | (angle & 0xFFFF))
        words.append((count & 0x3F) << 24 | (mag & 0xFFFFF))
        words.append((power_upper >> 9 & 0xFFFF) << 16 | (power_lower >> 9 & 0xFFFF))
    words.extend(theta & 0xFFFFFF for theta in result["theta"])
    return words


# checks shared by the case generator and the self-test

def check_bins(blocks, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for index, block in enumerate(blocks):
        if len(block) != BANDS:
            raise AssertionError(f"block {index} has {len(block)} bands")
        for band, bins in enumerate(block):
            if len(bins) != BINS:
                raise AssertionError(f"block {index} band {band} has {len(bins)} bins")
            for i, q in bins:
                if not (low <= i <= high and low <= q <= high):
                    raise AssertionError(f"block {index} band {band}: ({i}, {q}) exceeds {width} bits")


def crossover_residual(lower, upper):
    """Angle in turns of conj(lower) * upper over the crossover bins, None when it is zero."""
    total = 0j
    for j in range(CROSS_BINS):
        a = complex(*lower[BINS - CROSS_BINS + j])
        b = complex(*upper[j])
        total += a.conjugate() * b
    if total == 0:
        return None
    return cmath.phase(total) / (2 * math.pi)


def check_alignment(outputs, tolerance=ALIGNMENT_TOLERANCE, control=0xE):
    """Every enabled band's crossover must line up with its lower neighbour's chain back to band 0."""
    rotated = {0} | {band for band in range(1, BANDS) if control >> band & 1}
    worst = 0.0
    for index, block in enumerate(outputs):
        for k in range(CROSSOVERS):
            if k not in rotated or k + 1 not in rotated:
                continue
            residual = crossover_residual(block[k], block[k + 1])
            if residual is None:
                continue
            worst = max(worst, abs(residual))
            if abs(residual) > tolerance:
                raise AssertionError(
                    f"output block {index} crossover {k}: residual {residual:+.5f} turn over {tolerance}")
    return worst


def check_skips(results, expected):
    """expected[block][k] is True where crossover k of that block must only be predicted."""
    for result, flags in zip(results, expected):
        if list(result["skipped"]) != list(flags):
            raise AssertionError(
                f"block {result['block']}: skipped {list(result['skipped'])}, expected {list(flags)}")


def check_theta(results, lo_phases, tolerance=ALIGNMENT_TOLERANCE, first=1):
    """Smoothed band phases against the true LO phases of the stimulus (lag phase of block m-1)."""
    worst = 0.0
    for result in results[first:]:
        truth = lo_phases[result["block"] - 1]
        for band in range(1, BANDS):
            error = (result["theta"][band - 1] / PHASE_MODULUS - (truth[band] - truth[0])) % 1.0
            error = error - 1.0 if error >= 0.5 else error
            worst = max(worst, abs(error))
            if abs(error) > tolerance:
                raise AssertionError(
                    f"block {result['block']} band {band}: theta off by {error:+.5f} turn over {tolerance}")
    return worst


def selftest():
    import gen_cases

    failures = 0

    def report(name, action):
        nonlocal failures
        try:
            detail = action()
            print(f"PASS {name}: {detail}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")

    def alignment():
        case = gen_cases.build("offsets")
        worst = check_alignment(case.outputs)
        worst_theta = check_theta(case.results, case.lo_phases)
        return f"worst crossover residual {worst:.5f} turn, worst theta error {worst_theta:.5f} turn"

    def quiet():
        case = gen_cases.build("quiet")
        check_skips(case.results, case.expected_skips)
        count = sum(sum(flags) for flags in case.expected_skips)
        return f"{count} skipped measurements where expected, none elsewhere"

    def shift_spread():
        covered = gen_cases.check_shift_spread([gen_cases.build(name) for name in gen_cases.CASES])
        return "rounding offset needed at CORR_SHIFT " + ", ".join(str(shift) for shift in covered)

    def status():
        case = gen_cases.build("steady")
        words = status_registers(case.results[-1])

        # the angle of a zero correlation is whatever the micro-rotations leave, so it is not compared
        masks = [0xFFFFFFFF, 0xFFFF0000, 0xFFFFFFFF, 0xFFFFFFFF] * CROSSOVERS + [0xFFFFFFFF] * (BANDS - 1)
        expected = [0, 1 << 31, CROSS_BINS << 24, 0] * CROSSOVERS + [0] * (BANDS - 1)
        if [word & mask for word, mask in zip(words, masks)] != expected:
            raise AssertionError(f"steady status {' '.join(f'{word:08x}' for word in words)}")
        return "steady case packs to phases 0, skipped, 32 bins and no power"

    def determinism():
        digests = []
        for attempt in range(2):
            digest = hashlib.sha256()
            for name in gen_cases.CASES:
                for _, text in gen_cases.build(name).files():
                    digest.update(text.encode())
            digests.append(digest.hexdigest())
        if digests[0] != digests[1]:
            raise AssertionError("two builds of the cases differ")
        stale = gen_cases.stale_files()
        if stale:
            raise AssertionError("tests/cases differs from a fresh build: " + ", ".join(stale))
        return f"cases digest {digests[0][:16]}, tests/cases up to date"

    report("DR-1 alignment", alignment)
    report("quiet crossover skip", quiet)
    report("CORR_SHIFT spread", shift_spread)
    report("status packing", status)
    report("determinism", determinism)
    return 1 if failures else 0


def print_results(name):
    import gen_cases

    case = gen_cases.build(name)
    print("block  k  count  re        im        angle  mag     shift  skip  lag     theta")
    for result in case.results:
        for k in range(CROSSOVERS):
            real, imag, _, _, count = result["correlation"][k]
            angle, mag, shift, _ = result["measurement"][k]
            print(f"{result['block']:5d}  {k}  {count:5d}  {real:8d}  {imag:8d}  {angle:04x}   {mag:05x}   "
                  f"{shift:5d}  {int(result['skipped'][k]):4d}  {result['lag_phase'][k]:06x}  "
                  f"{result['theta'][k]:06x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model's properties")
    parser.add_argument("--results", metavar="CASE", help="print the per-block results of a case")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.results:
        print_results(arguments.results)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
