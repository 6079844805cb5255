#!/usr/bin/env python3
"""Bit-exact model of the smoother: three phase-and-step Kalman filters and the band phase sums."""

import math
import random

CROSSOVERS = 3

PHASE_BITS = 24
PHASE_MODULUS = 1 << PHASE_BITS
GAIN_BITS = 23

# covariance at restart, LSB 2**-36 turn**2
START_PHASE_VARIANCE = 1 << 31
START_STEP_VARIANCE = 1 << 24

# smallest magnitude that a nonzero correlation can give
MAG_LEAST = 1 << 17

U32_MAX = (1 << 32) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_u32(value):
    return clamp(value, 0, U32_MAX)


def clamp_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap_signed(value, bits):
    value %= 1 << bits
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_zeros32(value):
    return 32 - value.bit_length()


def rounded(product):
    """Product with 2**-23 weight on its first factor, rounded half up to the second's LSB."""
    return (product + (1 << (GAIN_BITS - 1))) >> GAIN_BITS


def skipped(mag, shift, count, floor):
    magnitude = (mag << 7) >> shift
    return count == 0 or mag < MAG_LEAST or magnitude <= max(floor, 1)


def measurement_variance(n0, mag, shift):
    """R = N0 / |C| in LSB 2**-36 turn**2, with the CORDIC gain folded into n0."""
    if n0 == 0:
        return 0
    n0_shift = leading_zeros32(n0)
    n0_normal = n0 << n0_shift
    quotient = (n0_normal << 9) // mag
    exponent = shift + 2 - n0_shift
    if exponent >= 0:
        return min(quotient << exponent, U32_MAX)
    return quotient >> -exponent


def gain_reciprocal(innovation_variance):
    """floor((2**55 - 1) / S normalized), and the normalizing shift of S."""
    s_shift = leading_zeros32(innovation_variance)
    return ((1 << 55) - 1) // (innovation_variance << s_shift), s_shift


class Filter:
    """One crossover: phase p, step w and lag phase pl with covariance P00, P01, P11."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.p = 0
        self.w = 0
        self.pl = 0
        self.p00 = START_PHASE_VARIANCE
        self.p01 = 0
        self.p11 = START_STEP_VARIANCE

    def update(self, angle, mag, shift, count, cfg):
        skip = skipped(mag, shift, count, cfg["floor"])

        # predict
        phase_lag = clamp_signed(self.p00 + self.p01, 33)
        step_cross = self.p01 + self.p11
        self.p00 = clamp_u32(self.p00 + self.p01 + step_cross + cfg["q_phase"])
        self.p01 = clamp_signed(step_cross, 32)
        self.p11 = clamp_u32(self.p11 + cfg["q_step"])
        self.pl = self.p
        self.p = (self.p + self.w) % PHASE_MODULUS
        innovation = wrap_signed((angle << 8) - self.p, PHASE_BITS)

        # gains
        if skip:
            k0 = k1 = k2 = 0
        else:
            variance = measurement_variance(cfg["n0"], mag, shift)
            total = clamp(self.p00 + variance, 1, U32_MAX)
            reciprocal, s_shift = gain_reciprocal(total)
            k0, k1, k2 = (clamp_signed((c * reciprocal) >> (32 - s_shift), 25)
                          for c in (self.p00, self.p01, phase_lag))

        # state
        self.p = (self.p + rounded(k0 * innovation)) % PHASE_MODULUS
        self.w = wrap_signed(self.w + rounded(k1 * innovation), PHASE_BITS)
        self.pl = (self.pl + rounded(k2 * innovation)) % PHASE_MODULUS

        # covariance, all three products from the predicted values
        c00 = rounded(k0 * self.p00)
        c01 = rounded(k0 * self.p01)
        c11 = rounded(k1 * self.p01)
        self.p00 = clamp_u32(self.p00 - c00)
        self.p01 = clamp_signed(self.p01 - c01, 32)
        self.p11 = clamp_u32(self.p11 - c11)
        return skip


class Smoother:
    def __init__(self):
        self.filters = [Filter() for _ in range(CROSSOVERS)]

    def restart(self):
        for kalman_filter in self.filters:
            kalman_filter.restart()

    def update(self, measurements, cfg):
        skips = []
        for kalman_filter, (angle, mag, shift, count) in zip(self.filters, measurements):
            skips.append(kalman_filter.update(angle, mag, shift, count, cfg))
        lag = [kalman_filter.pl for kalman_filter in self.filters]
        theta = []
        total = 0
        for phase in lag:
            total = (total + phase) % PHASE_MODULUS
            theta.append(total)
        return {"lag_phase": lag, "theta": theta, "skipped": skips}


def coefficients(theta, coef_width):
    import cordic
    return cordic.rotate((theta >> 8) & 0xFFFF, coef_width)


# self-test: track a random walk from noisy measurements
CORDIC_GAIN = 1.646760258


def synthetic_measurement(phase, magnitude, noise_rms, rng):
    """Vectoring results for a correlation of the given |C| and phase (turns), angle noise added."""
    measured = phase + rng.gauss(0.0, noise_rms)
    angle = round(measured * 65536) % 65536
    shift = 24 - int(math.floor(math.log2(magnitude)))
    mag = round(magnitude * CORDIC_GAIN * 2.0 ** (shift - 7))
    return angle, mag, shift, 32


def self_test(blocks=2000, seed=1):
    rng = random.Random(seed)
    tone = 1 << 19
    noise_power = 16.0
    cfg = {
        "n0": round(noise_power / (4 * math.pi ** 2) * CORDIC_GAIN * 2 ** 18),
        "floor": 1024,
        "q_phase": round(0.003 ** 2 * 2 ** 36),
        "q_step": 256,
    }
    noise_rms = math.sqrt(noise_power / tone) / (2 * math.pi)
    smoother = Smoother()
    truth = [0.3, -0.2, 0.45]
    history = []
    errors = [[], [], []]
    raw = []
    for block in range(blocks):
        truth = [t + rng.gauss(0.0, 0.003) for t in truth]
        history.append(list(truth))
        measurements = [synthetic_measurement(t, tone, noise_rms, rng) for t in truth]
        result = smoother.update(measurements, cfg)
        if block < 20:
            continue
        for k in range(CROSSOVERS):
            lagged = history[-2][k]
            error = result["lag_phase"][k] / PHASE_MODULUS - lagged
            errors[k].append((error + 0.5) % 1.0 - 0.5)
            measured = measurements[k][0] / 65536 - truth[k]
            raw.append((measured + 0.5) % 1.0 - 0.5)
    rms = [math.sqrt(sum(e * e for e in err) / len(err)) for err in errors]
    raw_rms = math.sqrt(sum(e * e for e in raw) / len(raw))
    print(f"measurement noise {raw_rms:.5f} turn rms, walk 0.00300 turn per block")
    print("lag phase error " + ", ".join(f"{r:.5f}" for r in rms) + " turn rms")
    return max(rms) < raw_rms


if __name__ == "__main__":
    ok = self_test()
    print("PASS" if ok else "FAIL")
    raise SystemExit(0 if ok else 1)
