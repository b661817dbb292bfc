# ------------------------------------------------------------------
# search.py  pilot search of the correlator bank
# ------------------------------------------------------------------

import math
import random
from collections import namedtuple

PILOT = 0xE4B1D287A
PILOT_TAPS = 36
SEGMENTS = 2
SEGMENT_TAPS = 18
OFFSETS = 96
BINS = 64
WINDOW = 512

COEFFICIENT_SCALE = 127
FINE_STEPS = 16
PRODUCT_SHIFT = 7
METRIC_SHIFT = 3
METRIC_BITS = 18
METRIC_MAX = (1 << METRIC_BITS) - 1

PASS_CYCLES = OFFSETS * PILOT_TAPS
SEARCH_OVERHEAD = 29

SearchResult = namedtuple(
    "SearchResult", "candidates found count total cycles")


# ------------------------------------------------------------------
# Pilot and coefficients
# ------------------------------------------------------------------

def pilot_bit(tap):
    return (PILOT >> (PILOT_TAPS - 1 - tap)) & 1


FIXED_BITS = 64
FIXED_ONE = 1 << FIXED_BITS

# pi * 2^64, rounded down
PI_FIXED = 0x3243F6A8885A308D3


def fixed_cos_sin(numerator, denominator):
    # Taylor series of cos and sin of pi * numerator / denominator,
    # in 64-bit fixed point with truncating division.
    angle = PI_FIXED * numerator // denominator
    cosine = 0
    sine = 0
    term = FIXED_ONE
    for k in range(40):
        if k % 4 == 0:
            cosine += term
        elif k % 4 == 1:
            sine += term
        elif k % 4 == 2:
            cosine -= term
        else:
            sine -= term
        term = term * angle // FIXED_ONE // (k + 1)
    return cosine, sine


def round_scaled(value):
    return (COEFFICIENT_SCALE * value + FIXED_ONE // 2) >> FIXED_BITS


def coefficient_table():
    # Entry r holds round(127 cos(2 pi r / 64)) and round(127 sin(2 pi r / 64)).
    table = []
    for r in range(FINE_STEPS):
        cosine, sine = fixed_cos_sin(r, 32)
        table.append((round_scaled(cosine), round_scaled(sine)))
    return table


COEFFICIENTS = coefficient_table()


# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    return signed16(word), signed16(word >> 16)


def magnitude(real, imag):
    a = abs(real)
    b = abs(imag)
    larger = max(a, b)
    smaller = min(a, b)
    return larger + (smaller >> 1)


def lane_phase(bin_index, sample):
    # Derotation phase in 1/512 circle, with the half-sector rounding bias
    return ((bin_index - 32) * sample + 4) % 512


def sector(bin_index, sample, tap):
    # 1/64-circle sector of the total rotation: frequency, pilot quadrant and sign
    frequency_sector = lane_phase(bin_index, sample) >> 3
    reference_quadrant = (tap + 2 * pilot_bit(tap)) % 4
    return (frequency_sector + 16 * reference_quadrant) % 64


def rotate(real, imag, sector_index):
    # (real + j imag) * exp(-j 2 pi sector / 64)
    cosine, sine = COEFFICIENTS[sector_index % 16]
    u = (real * cosine + imag * sine) >> PRODUCT_SHIFT
    v = (imag * cosine - real * sine) >> PRODUCT_SHIFT
    quadrant = sector_index >> 4
    if quadrant == 0:
        return u, v
    if quadrant == 1:
        return v, -u
    if quadrant == 2:
        return -u, -v
    return -v, u


def correlate(samples, bin_index, offset):
    total = 0
    for segment in range(SEGMENTS):
        real = 0
        imag = 0
        for k in range(SEGMENT_TAPS):
            tap = segment * SEGMENT_TAPS + k
            sample = 2 * offset + 4 * tap
            i, q = samples[sample]
            u, v = rotate(i, q, sector(bin_index, sample, tap))
            real += u
            imag += v
        total += magnitude(real, imag)
    return min(total >> METRIC_SHIFT, METRIC_MAX)


# ------------------------------------------------------------------
# Search
# ------------------------------------------------------------------

def sort_key(metric, offset, bin_index):
    return (metric << 13) | ((63 - bin_index) << 7) | (95 - offset)


def candidate_word(candidate):
    metric, offset, bin_index = candidate
    return (metric << 14) | (offset << 7) | (bin_index << 1)


def last_bin(first_bin, bin_count):
    return min(first_bin + max(bin_count, 1) - 1, BINS - 1)


def passes(first_bin, bin_count, lanes):
    bins = last_bin(first_bin, bin_count) - first_bin + 1
    return (bins + lanes - 1) // lanes


def search_cycles(first_bin, bin_count, lanes):
    return passes(first_bin, bin_count, lanes) * PASS_CYCLES + SEARCH_OVERHEAD + lanes


def search(buffer_words, first_bin=0, bin_count=64, threshold=12, lanes=4):
    samples = [split_word(word) for word in buffer_words]
    final_bin = last_bin(first_bin, bin_count)
    best = []
    count = 0
    total = 0
    for bin_index in range(first_bin, final_bin + 1):
        for offset in range(OFFSETS):
            metric = correlate(samples, bin_index, offset)
            count += 1
            total += metric
            best.append((sort_key(metric, offset, bin_index), (metric, offset, bin_index)))
            if len(best) > 64:
                best.sort(reverse=True)
                del best[4:]
    best.sort(reverse=True)
    candidates = [entry for _, entry in best[:4]]
    found = 4 * candidates[0][0] * count >= threshold * total
    return SearchResult(candidates, found, count, total,
                        search_cycles(first_bin, bin_count, lanes))


# ------------------------------------------------------------------
# Test window
# ------------------------------------------------------------------

def pilot_window(offset, bin_index, amplitude, noise, seed=1, phase=0.0, fraction=0.0):
    # Pseudo-symbols j^n (1 - 2 x_n) at 4 samples per symbol, the pilot starting
    # at sample 2 * offset, with a carrier of (bin + fraction - 32) * 512 phase
    # units per symbol and Gaussian noise of the given deviation per rail.
    rng = random.Random(seed)
    start = 2 * offset
    frequency = (bin_index + fraction - 32) * 512 / 65536 * 2 * math.pi / 4
    data = [rng.choice((0, 1)) for _ in range(WINDOW)]

    def symbol(n):
        # Continuous phase: each symbol turns the carrier by a quarter circle
        if 0 <= n < PILOT_TAPS:
            return (1j ** n) * (1 - 2 * pilot_bit(n))
        return (1j ** n) * (1 - 2 * data[n % WINDOW])

    words = []
    for sample in range(WINDOW):
        n = (sample - start) // 4
        within = (sample - start) % 4
        value = symbol(n) * (symbol(n + 1) / symbol(n)) ** (within / 4)
        value *= amplitude * complex(math.cos(phase + frequency * sample),
                                     math.sin(phase + frequency * sample))
        i = int(round(value.real + rng.gauss(0, noise)))
        q = int(round(value.imag + rng.gauss(0, noise)))
        i = max(-32768, min(32767, i))
        q = max(-32768, min(32767, q))
        words.append(((q & 0xFFFF) << 16) | (i & 0xFFFF))
    return words
