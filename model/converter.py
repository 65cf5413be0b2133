# =============================================================================
# converter.py
# Four-lane converter with mismatch, for tests
# =============================================================================

import math

import numpy as np

from tical_model import LANES, Word


def convert_tone(word_count, frequency, amplitude, phase=0.0, offsets=(0.0,) * LANES,
                 gains=(1.0,) * LANES, skews=(0.0,) * LANES, noise=0.0, seed=1):
    """Sample a tone with four mismatched lanes and return one Word per cycle.

    frequency is in cycles per full-rate sample, offsets in LSB and skews in
    full-rate samples (a negative skew samples early). A code beyond the rails
    is clipped and flagged as overrange.
    """
    generator = np.random.default_rng(seed)
    sample = np.arange(word_count * LANES).reshape(word_count, LANES)
    lane_skew = np.array(skews)
    analog = (np.array(offsets)
              + np.array(gains) * amplitude
              * np.cos(2 * math.pi * frequency * (sample + lane_skew) + phase)
              + noise * generator.standard_normal(sample.shape))

    code = np.floor(analog + 0.5).astype(np.int64)
    overrange = (code > 2047) | (code < -2048)
    code = np.clip(code, -2048, 2047)

    return [Word(tuple(int(value) for value in code[n]),
                 tuple(int(flag) for flag in overrange[n]), True)
            for n in range(word_count)]
