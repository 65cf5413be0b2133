# =============================================================================
# tical_model.py
# Bit-accurate model of correction and fit
# =============================================================================

import math
from collections import namedtuple

LANES = 4
LATENCY = 11
RECORD_LENGTH = 2048
TABLE_LENGTH = 256
SUM_COUNT = 14
SUM_BITS = 40
DITHER_SEED = 0x2545F491
MASK32 = 0xFFFFFFFF

SUM_NAMES = ("N", "C", "S", "G", "CC", "CS", "SS", "CG", "SG", "GG", "R", "CR", "SR", "GR")

Word = namedtuple("Word", "values overranges valid")
Coefficients = namedtuple("Coefficients", "offset gain delay")

RESET_COEFFICIENTS = Coefficients(offset=(0,) * LANES, gain=(0x8000,) * LANES, delay=(0,) * LANES)
IDLE_WORD = Word(values=(0,) * LANES, overranges=(0,) * LANES, valid=False)


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, width):
    bus = 0
    for lane, value in enumerate(values):
        bus |= (value & ((1 << width) - 1)) << (width * lane)
    return bus


def unpack(bus, width, count=LANES):
    return tuple(signed(bus >> (width * lane), width) for lane in range(count))


# -----------------------------------------------------------------------------
# Correction stages
# -----------------------------------------------------------------------------

def offset_stage(x, offset):
    return x * 16 - offset


def gain_stage(y, gain):
    return rnd(y * (gain & 0xFFFF), 15)


def derivative_stage(window):
    before3, before2, before1, _, after1, after2, after3 = window
    return 49 * (after1 - before1) - 10 * (after2 - before2) + (after3 - before3)


def slope_stage(d):
    return rnd(d, 6)


def delay_stage(e, delay):
    return rnd(e * delay, 15)


def sum_stage(z, f):
    return sat(rnd(z + f, 2), 14)


# -----------------------------------------------------------------------------
# Correction stream
# -----------------------------------------------------------------------------

def correct_stream(words, coefficients=RESET_COEFFICIENTS, applies=()):
    """Return the output of each word but the last, which still lacks its look-ahead.

    outputs[n] leaves on cor_data at edge n + LATENCY. applies holds
    (word index, Coefficients) pairs, the index being the first word taken with
    the new set.
    """
    schedule = dict(applies)
    active = coefficients
    word_sets = []
    z = []

    # gain-stage values of the full-rate stream
    for n, word in enumerate(words):
        active = schedule.get(n, active)
        word_sets.append(active)
        for lane in range(LANES):
            y = offset_stage(word.values[lane], active.offset[lane])
            z.append(gain_stage(y, active.gain[lane]))

    # Samples before the first word read as the reset value of the pipeline
    # registers. A neighbour of another word keeps the set of its own word, so
    # the words on either side of an apply mix old and new z in the FIR.
    def z_at(m):
        return z[m] if m >= 0 else 0

    outputs = []
    for n in range(len(words) - 1):
        word = words[n]
        if not word.valid:
            outputs.append(IDLE_WORD)
            continue

        values = []
        for lane in range(LANES):
            m = 4 * n + lane
            e = slope_stage(derivative_stage([z_at(m + j) for j in range(-3, 4)]))
            f = delay_stage(e, word_sets[n].delay[lane])
            values.append(sum_stage(z[m], f))
        outputs.append(Word(tuple(values), tuple(word.overranges), True))

    return outputs


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

def record_field(value, overrange):
    return (value & 0xFFF) | ((overrange & 1) << 12)


def capture(words):
    records = [[] for _ in range(LANES)]
    for word in words[:RECORD_LENGTH]:
        for lane in range(LANES):
            records[lane].append(record_field(word.values[lane], word.overranges[lane]))
    return records


def record_word(record, address):
    return (record[2 * address + 1] << 16) | record[2 * address]


# -----------------------------------------------------------------------------
# Tables and NCO
# -----------------------------------------------------------------------------

def make_tables():
    sine = []
    cosine = []
    for i in range(TABLE_LENGTH):
        angle = 2 * math.pi * i / 1024
        sine.append(math.floor(32767 * math.sin(angle) + 0.5))
        cosine.append(math.floor(32767 * math.cos(angle) + 0.5))
    return sine, cosine


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def table_read(address, sine, cosine):
    quadrant = address >> 8
    s = signed(sine[address & 0xFF], 16)
    c = signed(cosine[address & 0xFF], 16)
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


# -----------------------------------------------------------------------------
# Model terms and sums
# -----------------------------------------------------------------------------

def model_terms(x, t, c, s, estimate):
    a, b, offset = estimate
    a_c = rnd(a * c, 15)
    b_s = rnd(b * s, 15)
    b_c = rnd(b * c, 15)
    a_s = rnd(a * s, 15)
    q = b_c - a_s
    r = sat(x * 16 - a_c - b_s - offset, 18)
    g = rnd(t * q, 12)
    return a_c, b_s, b_c, a_s, q, r, g


def sum_terms(c, s, c2, s2, g, r):
    return (
        1,
        c,
        s,
        g,
        rnd(32768 + c2, 1),
        rnd(s2, 1),
        rnd(32768 - c2, 1),
        rnd(c * g, 15),
        rnd(s * g, 15),
        rnd(g * g, 15),
        r,
        rnd(c * r, 15),
        rnd(s * r, 15),
        rnd(g * r, 15),
    )


def accumulate(total, term):
    return signed(total + term, SUM_BITS)


def clear_sums():
    return [[0] * SUM_COUNT for _ in range(LANES)]


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

def sweep(sums, records, lane_mask, theta0, omega, estimates, sine, cosine,
          dither=True, trace=None):
    """Add one sweep of the lanes in lane_mask to sums (four banks of 14).

    estimates holds (A, B, C) per lane. dither=False truncates the phase
    without dither, which the engine never does. trace, if a list, receives
    (lane, n, theta, p1, p2, terms) for every sample.
    """
    for lane in range(LANES):
        if not lane_mask >> lane & 1:
            continue
        state = DITHER_SEED
        theta = (theta0 - 4096 * omega + lane * omega) & MASK32

        for n in range(RECORD_LENGTH):
            state = xorshift(state)
            field = records[lane][n]

            if not field >> 12 & 1:
                x = signed(field, 12)
                t = 4 * n + lane - 4096

                # phase addresses
                dither_first = state & 0x3FFFFF if dither else 0
                dither_second = state >> 10 if dither else 0
                p1 = ((theta + dither_first) & MASK32) >> 22
                p2 = ((2 * theta + dither_second) & MASK32) >> 22
                c, s = table_read(p1, sine, cosine)
                c2, s2 = table_read(p2, sine, cosine)

                # terms and bank
                _, _, _, _, _, r, g = model_terms(x, t, c, s, estimates[lane])
                terms = sum_terms(c, s, c2, s2, g, r)
                bank = sums[lane]
                for index, term in enumerate(terms):
                    bank[index] = accumulate(bank[index], term)

                if trace is not None:
                    trace.append((lane, n, theta, p1, p2, terms))

            theta = (theta + 4 * omega) & MASK32

    return sums
