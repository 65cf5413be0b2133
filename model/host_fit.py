# =============================================================================
# host_fit.py
# Host solve of the sine fit and lane coefficients
# =============================================================================

import math

import numpy as np

from tical_model import LANES, sat

TABLE_SCALE = 2.0 ** 15

# g / 2^15 times this factor is the slope of the model per OMEGA step, in
# 12.4 units.
FREQUENCY_SCALE = 2 * math.pi / 32


# -----------------------------------------------------------------------------
# Normal equations
# -----------------------------------------------------------------------------

def lane_equations(sums):
    """J'J and J'r of one lane for the parameters A, B, C and the c, s, 1, g columns."""
    n, c, s, g, cc, cs, ss, cg, sg, gg, r, cr, sr, gr = (float(value) for value in sums)
    jj = np.array([
        [cc, cs, c, cg],
        [cs, ss, s, sg],
        [c, s, n * TABLE_SCALE, g],
        [cg, sg, g, gg],
    ]) / TABLE_SCALE
    jr = np.array([cr, sr, r, gr])
    return jj, jr


def solve_step(lane_sums, lanes, fit_frequency=True):
    """Gauss-Newton step with A, B, C per lane and one frequency for all lanes.

    Returns ({lane: (dA, dB, dC)}, dOMEGA), in 12.4 units and OMEGA units.
    """
    size = 3 * len(lanes) + 1
    jj = np.zeros((size, size))
    jr = np.zeros(size)
    for position, lane in enumerate(lanes):
        lane_jj, lane_jr = lane_equations(lane_sums[lane])
        index = [3 * position, 3 * position + 1, 3 * position + 2, size - 1]
        jj[np.ix_(index, index)] += lane_jj
        jr[index] += lane_jr

    # With zero estimates the g column is zero, so the frequency is held.
    if not fit_frequency:
        jj = jj[:-1, :-1]
        jr = jr[:-1]
    step = np.linalg.solve(jj, jr)

    lane_steps = {lane: tuple(step[3 * position:3 * position + 3])
                  for position, lane in enumerate(lanes)}
    omega_step = step[-1] / FREQUENCY_SCALE if fit_frequency else 0.0
    return lane_steps, omega_step


# -----------------------------------------------------------------------------
# Iteration
# -----------------------------------------------------------------------------

def register_estimate(estimate):
    return tuple(sat(math.floor(value + 0.5), 16) for value in estimate)


def fit(run_sweep, lanes, omega, estimates=None, iterations=4, fit_frequency=True):
    """Iterate Gauss-Newton through the engine.

    run_sweep(omega, register_estimates) returns the four banks of sums after
    CLEAR_SUMS and one sweep of the lanes. The first step always holds the
    frequency, and fit_frequency=False holds it throughout.
    Returns the float estimates per lane and the float OMEGA.
    """
    estimates = dict(estimates or {lane: (0.0, 0.0, 0.0) for lane in lanes})
    omega = float(omega)

    for iteration in range(iterations):
        registers = [(0, 0, 0)] * LANES
        for lane in lanes:
            registers[lane] = register_estimate(estimates[lane])
        omega_register = math.floor(omega + 0.5) & 0xFFFFFFFF

        sums = run_sweep(omega_register, registers)
        lane_steps, omega_step = solve_step(sums, lanes, fit_frequency=fit_frequency and iteration > 0)

        for lane in lanes:
            estimates[lane] = tuple(register + step
                                    for register, step in zip(registers[lane], lane_steps[lane]))
        omega = omega_register + omega_step

    return estimates, omega


# -----------------------------------------------------------------------------
# Lane coefficients
# -----------------------------------------------------------------------------

def lane_parameters(estimate):
    """Amplitude and offset in 12.4 units and phase in radians of A cos + B sin + C."""
    a, b, offset = estimate
    return math.hypot(a, b), offset, math.atan2(b, a)


def coefficients(estimates, omega):
    """OFFSET, GAIN and DELAY words that match every lane to the mean of the lanes."""
    lanes = sorted(estimates)
    amplitude = {}
    offset = {}
    phase = {}
    for lane in lanes:
        amplitude[lane], offset[lane], phase[lane] = lane_parameters(estimates[lane])

    # phases relative to the first lane, so that no lane wraps at pi
    reference = phase[lanes[0]]
    for lane in lanes:
        phase[lane] = math.remainder(phase[lane] - reference, 2 * math.pi)

    mean_amplitude = sum(amplitude.values()) / len(lanes)
    mean_offset = sum(offset.values()) / len(lanes)
    mean_phase = sum(phase.values()) / len(lanes)
    radians_per_sample = 2 * math.pi * omega / 2.0 ** 32

    # The offset is removed ahead of the gain, so each lane keeps the mean
    # offset scaled by its own amplitude and leaves the gain stage with the mean.
    words = {}
    for lane in lanes:
        gain = 32768 * mean_amplitude / amplitude[lane]
        lane_offset = offset[lane] - mean_offset * amplitude[lane] / mean_amplitude
        delay = 32768 * (phase[lane] - mean_phase) / radians_per_sample
        words[lane] = (
            sat(math.floor(lane_offset + 0.5), 16),
            max(0, min(0xFFFF, math.floor(gain + 0.5))),
            sat(math.floor(delay + 0.5), 16),
        )
    return words
