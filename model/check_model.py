#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Self-checks of the reference model
# =============================================================================

import argparse
import itertools
import math
import sys
import traceback
from pathlib import Path

import numpy as np

import tical_model as model
import host_fit
import gen_vectors
from converter import convert_tone

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def coefficient_set(offset=0, gain=0x8000, delay=0):
    return model.Coefficients((offset,) * 4, (gain,) * 4, (delay,) * 4)


def words_from_samples(samples, valid=True):
    return [model.Word(tuple(samples[4 * n:4 * n + 4]), (0,) * 4, valid)
            for n in range(len(samples) // 4)]


# -----------------------------------------------------------------------------
# Correction path
# -----------------------------------------------------------------------------

@check
def correction_widths():
    rails_x = (-2048, -2047, -1, 0, 1, 2046, 2047)
    rails_offset = (-32768, -32767, -1, 0, 1, 32766, 32767)
    rails_gain = (0, 1, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF)
    rails_delay = (-32768, -32767, -1, 0, 1, 32766, 32767)

    # offset and gain
    z_values = set()
    for x, offset, gain in itertools.product(rails_x, rails_offset, rails_gain):
        y = model.offset_stage(x, offset)
        assert model.fits(y, 17), f"y = {y} from x {x}, offset {offset}"
        z = model.gain_stage(y, gain)
        assert model.fits(z, 18), f"z = {z} from y {y}, gain {gain:#x}"
        z_values.add(z)

    # derivative over every pattern of extreme neighbours
    z_extremes = (min(z_values), 0, max(z_values))
    e_values = set()
    largest_d = 0
    for window in itertools.product(z_extremes, repeat=7):
        d = model.derivative_stage(window)
        assert model.fits(d, 25), f"d = {d} from {window}"
        e = model.slope_stage(d)
        assert model.fits(e, 19), f"e = {e} from d {d}"
        e_values.add(e)
        largest_d = max(largest_d, abs(d))

    # delay and sum
    for e, delay in itertools.product((min(e_values), -1, 0, 1, max(e_values)), rails_delay):
        f = model.delay_stage(e, delay)
        assert model.fits(f, 19), f"f = {f} from e {e}, delay {delay}"
        for z in z_extremes:
            assert model.fits(model.sum_stage(z, f), 14)

    # whole path on alternating rails
    samples = [(-2048, 2047)[(m // 2) % 2] for m in range(4 * 64)]
    for offset, gain, delay in itertools.product((-32768, 32767), (0x8000, 0xFFFF), (-32768, 32767)):
        for word in model.correct_stream(words_from_samples(samples), coefficient_set(offset, gain, delay)):
            assert all(model.fits(value, 14) for value in word.values)

    return f"largest z {max(map(abs, z_values))} of 2^17, largest d {largest_d} of 2^24"


@check
def unity_gain():
    samples = [round(2000 * math.sin(2 * math.pi * m / 5000)) for m in range(4 * 600)]
    samples[100:104] = [-2048, 2047, -2048, 2047]
    outputs = model.correct_stream(words_from_samples(samples))
    for n, word in enumerate(outputs):
        expected = tuple(4 * value for value in samples[4 * n:4 * n + 4])
        assert word.values == expected, f"word {n}: {word.values} against {expected}"
    return f"{len(outputs)} words equal to x * 4"


@check
def derivative_ramp():
    for slope, start in itertools.product((-1000, -37, -16, 1, 16, 300), (-40000, 0, 12345)):
        window = [start + slope * j for j in range(7)]
        d = model.derivative_stage(window)
        assert d == 64 * slope, f"d = {d} for slope {slope}"
        assert model.slope_stage(d) == slope, f"e for slope {slope}"

    # half a sample of delay on a ramp of one LSB per sample
    samples = [m - 2000 for m in range(4000)]
    for delay, shift in ((0x4000, 2), (-0x4000, -2), (0, 0)):
        outputs = model.correct_stream(words_from_samples(samples), coefficient_set(delay=delay))
        for n in range(1, len(outputs)):
            expected = tuple(4 * value + shift for value in samples[4 * n:4 * n + 4])
            assert outputs[n].values == expected, f"delay {delay}, word {n}"
    return "slope exact, delay of +-0.5 shifts the ramp by +-2 in 12.2"


@check
def saturation_and_overrange():
    words = [model.Word((2047, -2048, 2047, -2048), (1, 0, 1, 0), True)] * 8
    rails = model.Coefficients((-32768, 32767, 0, 0), (0xFFFF, 0xFFFF, 0x8000, 0x8000), (0,) * 4)
    for word in model.correct_stream(words, rails):
        assert word.values == (8191, -8192, 8188, -8192), word.values
        assert word.overranges == (1, 0, 1, 0)
    return "rails give 8191 and -8192, overrange passes unchanged"


@check
def valid_and_apply():
    values = (300,) * 4
    words = []
    for n in range(40):
        valid = 5 <= n < 30
        words.append(model.Word(values, (1, 0, 0, 1) if n % 7 == 0 else (0,) * 4, valid))
    first_new = 15
    new_set = model.Coefficients((16,) * 4, (0x4000,) * 4, (-9000,) * 4)
    outputs = model.correct_stream(words, coefficient_set(delay=5000), [(first_new, new_set)])

    assert len(outputs) == len(words) - 1, f"{len(outputs)} outputs"
    for n, word in enumerate(outputs):
        if not words[n].valid:
            assert word == model.IDLE_WORD, f"word {n} is not idle"
            continue
        assert word.overranges == words[n].overranges, f"overrange of word {n}"
        if n < first_new - 1:
            assert word.values == tuple(4 * value for value in values), f"old set, word {n}"
        if n > first_new:
            assert word.values == tuple(2 * value - 2 for value in values), f"new set, word {n}"
    return f"idle words zero, set changes at word {first_new}"


# -----------------------------------------------------------------------------
# Fit engine
# -----------------------------------------------------------------------------

@check
def table_folding():
    sine, cosine = model.make_tables()
    worst = 0.0
    for address in range(1024):
        c, s = model.table_read(address, sine, cosine)
        angle = 2 * math.pi * address / 1024
        worst = max(worst, abs(c - 32767 * math.cos(angle)), abs(s - 32767 * math.sin(angle)))
    assert worst <= 0.5, f"folded value off by {worst}"
    return f"largest error {worst:.3f} of a table LSB"


@check
def dither_generator():
    assert model.xorshift(1) == 270369, "first value from seed 1"
    assert model.xorshift(270369) == 67634689, "second value from seed 1"
    state = model.DITHER_SEED
    seen = set()
    for _ in range(100000):
        state = model.xorshift(state)
        assert 0 < state <= model.MASK32, f"state {state:#x}"
        seen.add(state)
    assert len(seen) == 100000, "generator repeats"
    return "xorshift32 (13, 17, 5) from seed 1 gives 270369, 67634689"


@check
def nco_phase():
    sine, cosine = model.make_tables()
    records = [[0] * model.RECORD_LENGTH for _ in range(4)]
    theta0 = 0xDEADBEEF
    omega = 0x1F0A3D71
    trace = []
    model.sweep(model.clear_sums(), records, 0xF, theta0, omega, [(0, 0, 0)] * 4,
                sine, cosine, dither=False, trace=trace)
    assert len(trace) == 4 * model.RECORD_LENGTH, f"{len(trace)} samples"
    for lane, n, theta, p1, p2, _ in trace:
        t = 4 * n + lane - 4096
        expected = (theta0 + omega * t) % 2 ** 32
        assert theta == expected, f"lane {lane} sample {n}"
        assert p1 == expected >> 22 and p2 == (2 * expected % 2 ** 32) >> 22, f"address, lane {lane} sample {n}"
    return "incremental NCO equals THETA0 + OMEGA t for all 8192 samples"


@check
def fit_widths():
    rails_table = (-32768, -32767, 0, 32767, 32768)
    rails_estimate = (-32768, -1, 0, 32767)
    largest = {}
    for x, t, c, s, a, b, offset in itertools.product(
            (-2048, 0, 2047), (-4096, -1, 0, 4095), rails_table, rails_table,
            rails_estimate, rails_estimate, rails_estimate):
        a_c, b_s, b_c, a_s, q, r, g = model.model_terms(x, t, c, s, (a, b, offset))
        for name, value, bound in (("ac", a_c, 2 ** 15), ("bs", b_s, 2 ** 15), ("bc", b_c, 2 ** 15),
                                   ("as", a_s, 2 ** 15), ("q", q, 2 ** 16), ("g", g, 2 ** 16)):
            assert abs(value) <= bound, f"{name} = {value}"
            largest[name] = max(largest.get(name, 0), abs(value))
        assert model.fits(r, 18), f"r = {r}"

    bounds = (1, 2 ** 15, 2 ** 15, 2 ** 16, 2 ** 15, 2 ** 14, 2 ** 15, 2 ** 16, 2 ** 16,
              2 ** 17, 2 ** 17, 2 ** 17, 2 ** 17, 2 ** 18)
    table_extremes = (-32768, 0, 32768)
    for c, s, c2, s2, g, r in itertools.product(table_extremes, table_extremes, table_extremes,
                                                table_extremes, (-65536, 0, 65536), (-131072, 0, 131071)):
        for name, term, bound in zip(model.SUM_NAMES, model.sum_terms(c, s, c2, s2, g, r), bounds):
            assert abs(term) <= bound, f"sum {name} term {term}"
    return "largest " + ", ".join(f"{name} {value}" for name, value in largest.items())


@check
def sum_bound_40bit():
    # Tables of -32768 fold to +-32768, the largest magnitude a table read
    # gives. OMEGA = 0 holds every read in one quadrant, so the terms add up.
    sine = [-32768] * model.TABLE_LENGTH
    cosine = [-32768] * model.TABLE_LENGTH
    low = [model.record_field(-2048, 0)] * model.RECORD_LENGTH
    step = low[:1024] + [model.record_field(2047, 0)] * 1024
    records = [low, low, low, step]
    estimates = [(-32768, -32768, 32767), (-32768, 32767, 32767),
                 (-32768, 32767, -32768), (-32768, 32767, 32767)]
    theta0, omega = 128 << 22, 0

    trace = []
    model.sweep(model.clear_sums(), records, 0xF, theta0, omega, estimates, sine, cosine, trace=trace)
    exact = [[0] * model.SUM_COUNT for _ in range(4)]
    for lane, _, _, _, _, terms in trace:
        for index, term in enumerate(terms):
            assert abs(term) <= 2 ** 18, f"lane {lane} term {term}"
            exact[lane][index] += term

    sums = model.clear_sums()
    for _ in range(16):
        model.sweep(sums, records, 0xF, theta0, omega, estimates, sine, cosine)
    for lane in range(4):
        for index in range(model.SUM_COUNT):
            assert sums[lane][index] == 16 * exact[lane][index], f"lane {lane} sum {index} wrapped"
            assert abs(sums[lane][index]) <= 2 ** 33, f"lane {lane} sum {index}"

    # bound term for 16 sweeps, and the first wrap after 1,024 sweeps
    total = 0
    for _ in range(16 * model.RECORD_LENGTH):
        total = model.accumulate(total, -2 ** 18)
    assert total == -2 ** 33, f"16 sweeps of the bound term give {total}"
    total = 1023 * model.RECORD_LENGTH * 2 ** 18
    for _ in range(model.RECORD_LENGTH - 1):
        total = model.accumulate(total, 2 ** 18)
    assert total == 2 ** 39 - 2 ** 18, "wrapped before 1,024 sweeps"
    assert model.accumulate(total, 2 ** 18) == -2 ** 39, "no wrap at 1,024 sweeps"

    largest = max(abs(value) for bank in sums for value in bank)
    return f"largest sum after 16 sweeps {largest} (2^{math.log2(largest):.2f})"


@check
def overrange_skipped():
    sine, cosine = model.make_tables()
    words = convert_tone(model.RECORD_LENGTH, 0.0713, 1500.0, noise=0.5, seed=3)
    records = model.capture(words)
    flagged = [row[:] for row in records]
    skipped = (0, 1, 777, 2047)
    for n in skipped:
        flagged[1][n] |= 1 << 12
    estimates = [(1000, -300, 5)] * 4
    omega = round(0.0713 * 2 ** 32)

    trace = []
    plain = model.sweep(model.clear_sums(), records, 0x2, 0, omega, estimates, sine, cosine, trace=trace)
    result = model.sweep(model.clear_sums(), flagged, 0x2, 0, omega, estimates, sine, cosine)
    for index in range(model.SUM_COUNT):
        removed = sum(terms[index] for lane, n, _, _, _, terms in trace if n in skipped)
        assert result[1][index] == plain[1][index] - removed, f"sum {model.SUM_NAMES[index]}"
    assert result[1][0] == model.RECORD_LENGTH - len(skipped), f"count {result[1][0]}"
    assert result[0] == [0] * model.SUM_COUNT, "lane 0 was not in the mask"
    return f"{len(skipped)} flagged samples removed, NCO and dither unchanged for the rest"


@check
def lane_banks_independent():
    sine, cosine = model.make_tables()
    words = convert_tone(model.RECORD_LENGTH, 0.0713, 1500.0, noise=0.5, seed=5)
    records = model.capture(words)
    estimates = [(1000, -300, 5), (990, -310, -8), (1010, -290, 8), (1005, -305, -5)]
    omega = round(0.0713 * 2 ** 32)
    together = model.sweep(model.clear_sums(), records, 0xF, 77, omega, estimates, sine, cosine)
    for lane in range(model.LANES):
        alone = model.sweep(model.clear_sums(), records, 1 << lane, 77, omega, estimates, sine, cosine)
        assert alone[lane] == together[lane], f"lane {lane} differs between a one-lane and a four-lane sweep"
    assert together[0] != together[1], "lanes 0 and 1 share a bank"
    return "each lane's sums are the same whichever lanes the sweep names"


# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------

PICOSECONDS_PER_SAMPLE = 2000.0


def lane_fit(values, frequency):
    """Least-squares amplitude, offset and phase of each lane at a known frequency."""
    count = values.shape[0]
    parameters = []
    for lane in range(4):
        time = 4 * np.arange(count) + lane
        basis = np.stack([np.cos(2 * np.pi * frequency * time),
                          np.sin(2 * np.pi * frequency * time), np.ones(count)], axis=1)
        a, b, offset = np.linalg.lstsq(basis, values[:, lane], rcond=None)[0]
        parameters.append((math.hypot(a, b), offset, math.atan2(b, a)))
    return parameters


def mismatch(parameters, frequency):
    amplitude = np.array([p[0] for p in parameters])
    offset = np.array([p[1] for p in parameters])
    phase = np.array([p[2] for p in parameters])
    phase = np.remainder(phase - phase[0] + np.pi, 2 * np.pi) - np.pi
    skew = -phase / (2 * np.pi * frequency) * PICOSECONDS_PER_SAMPLE
    return (offset.max() - offset.min(),
            100 * (amplitude.max() - amplitude.min()) / amplitude.mean(),
            skew.max() - skew.min())


@check
def calibration():
    frequency = 1638.3 / 8192
    nominal = 1638 / 8192
    errors = dict(offsets=(2.7, -1.9, 0.6, -3.4), gains=(1.008, 0.994, 1.013, 0.989),
                  skews=tuple(value / PICOSECONDS_PER_SAMPLE for value in (6.0, -4.0, 9.0, -11.0)))
    sine, cosine = model.make_tables()

    # capture and fit
    words = convert_tone(model.RECORD_LENGTH, frequency, 1900.0, 1.1, noise=0.35, seed=11, **errors)
    records = model.capture(words)

    def run_sweep(omega, estimates):
        return model.sweep(model.clear_sums(), records, 0xF, 0, omega, estimates, sine, cosine)

    estimates, omega = host_fit.fit(run_sweep, [0, 1, 2, 3], nominal * 2 ** 32, iterations=5)
    assert abs(omega / 2 ** 32 - frequency) * 8192 < 1e-3, f"frequency {omega / 2 ** 32 * 8192}"
    words_per_lane = host_fit.coefficients(estimates, omega)
    programmed = model.Coefficients(*(tuple(words_per_lane[lane][field] for lane in range(4))
                                      for field in range(3)))

    # fresh stream through the corrected path
    stream = convert_tone(model.RECORD_LENGTH + 3, frequency, 1900.0, 0.4, noise=0.35, seed=12, **errors)
    raw = np.array([word.values for word in stream[2:-1]], dtype=float)
    corrected = np.array([word.values for word in model.correct_stream(stream, programmed)[2:]],
                         dtype=float) / 4
    before = mismatch(lane_fit(raw, frequency), frequency)
    after = mismatch(lane_fit(corrected, frequency), frequency)

    limits = (0.3, 0.05, 1.0)
    for name, old, new, limit in zip(("offset", "gain", "skew"), before, after, limits):
        assert new < limit and new < old / 10, f"{name} spread {old:.4g} -> {new:.4g}"
    return ("spread before -> after: offset {:.3f} -> {:.3f} LSB, gain {:.3f} -> {:.4f} %, "
            "skew {:.2f} -> {:.2f} ps".format(before[0], after[0], before[1], after[1], before[2], after[2]))


@check
def dither_lane_phase():
    sine, cosine = model.make_tables()
    omega = 3277 * 2 ** 19
    words = convert_tone(model.RECORD_LENGTH, 3277 / 8192, 1800.0, 0.3, noise=0.3, seed=5)
    records = model.capture(words)
    spread = {}
    for dither in (False, True):
        def run_sweep(omega, estimates):
            return model.sweep(model.clear_sums(), records, 0xF, 0, omega, estimates,
                               sine, cosine, dither=dither)

        # The frequency is held, because an OMEGA one LSB off the coherent
        # value changes the truncation pattern of every lane.
        estimates, _ = host_fit.fit(run_sweep, [0, 1, 2, 3], omega, iterations=3, fit_frequency=False)
        phases = [host_fit.lane_parameters(estimates[lane])[2] for lane in range(4)]
        spread[dither] = 1000 * (max(phases) - min(phases))

    assert 2.0 < spread[False] < 2.6, f"no dither {spread[False]:.3f} mrad"
    assert spread[True] < 0.4 and spread[True] < spread[False] / 5, f"dither {spread[True]:.3f} mrad"
    return f"lane phase spread {spread[False]:.3f} mrad truncated, {spread[True]:.3f} mrad dithered"


# -----------------------------------------------------------------------------
# Golden vectors
# -----------------------------------------------------------------------------

VECTORS = gen_vectors.DEFAULT_OUTPUT


@check
def fit_vectors(regenerated=None):
    committed = VECTORS.read_text().splitlines()
    if regenerated is None:
        regenerated = gen_vectors.vector_lines()
    assert committed[0] == gen_vectors.HEADER, "first line is not the generator note"
    assert len(committed) == 1 + 8774, f"{len(committed)} lines"
    assert committed == regenerated, "committed vectors differ from the generator"

    values = [int(line, 16) for line in committed[1:]]
    raw = values[526:8718]
    for lane in range(4):
        kept = sum(1 for field in raw[lane::4] if not field >> 12)
        assert values[8718 + 14 * lane] == kept, f"count of lane {lane}"
    flagged = sum(1 for field in raw if field >> 12)
    return f"{len(committed) - 1} values, {flagged} overrange samples"


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=Path, help="regenerated vector file to compare")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            if function is fit_vectors and arguments.vectors:
                detail = function(arguments.vectors.read_text().splitlines())
            else:
                detail = function()
            print(f"PASS  {function.__name__:26s} {detail}")
            passed += 1
        except Exception as error:
            kind = "" if isinstance(error, AssertionError) else type(error).__name__ + ": "
            print(f"FAIL  {function.__name__:26s} {kind}{error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc(limit=2, file=sys.stdout)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
