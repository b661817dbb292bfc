# ------------------------------------------------------------------
# frontend.py  CIC decimator and GMSK modulator of the front end
# ------------------------------------------------------------------

import cmath
import math

CIC_STAGES = 4
CIC_WIDTH = 52
CIC_MASK = (1 << CIC_WIDTH) - 1
SAMPLE_BITS = 16

PILOT = 0xE4B1D287A
PILOT_BITS = 36
BURST_SYMBOLS = 80
RAMP_UP_SYMBOLS = 1
RAMP_DOWN_SYMBOLS = 3
BURST_PERIODS = RAMP_UP_SYMBOLS + BURST_SYMBOLS + RAMP_DOWN_SYMBOLS
SEGMENTS = 16

# Frequency pulse of BT = 0.3 over three symbols, 16 segments each
PULSE = (
    4, 5, 7, 10, 13, 18, 23, 29, 37, 46, 56, 67, 79, 92, 105, 119,
    132, 145, 157, 167, 176, 183, 188, 190, 190, 188, 183, 176, 167, 157, 145, 132,
    119, 105, 92, 79, 67, 56, 46, 37, 29, 23, 18, 13, 10, 7, 5, 4,
)

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_INDEX_BITS = 7
AMPLITUDE = 511

# Quarter sine sampled at the centre of each of 128 bins
QUARTER_SINE = tuple(
    round(AMPLITUDE * math.sin(math.pi / 2 * (i + 0.5) / 128)) for i in range(128)
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------
# CIC decimator
# ------------------------------------------------------------------

def cic_decimate(i_samples, q_samples, valid, d):
    """Decimated (I, Q) pairs for per-cycle inputs and valid flags.

    The integrators start at zero after the front-end reset and advance
    on valid cycles only. An output is taken after every 2^d-th valid
    input, counted from the reset.
    """
    ratio = 1 << d
    shift = 4 * d - 4
    outputs = []
    channels = []
    for samples in (i_samples, q_samples):
        integrator = [0] * CIC_STAGES
        comb = [0] * CIC_STAGES
        count = 0
        results = []
        for sample, flag in zip(samples, valid):
            if not flag:
                continue
            previous = list(integrator)
            integrator[0] = (previous[0] + to_signed(sample, 12)) & CIC_MASK
            for stage in range(1, CIC_STAGES):
                integrator[stage] = (previous[stage] + previous[stage - 1]) & CIC_MASK
            count += 1
            if count % ratio:
                continue
            value = integrator[CIC_STAGES - 1]
            for stage in range(CIC_STAGES):
                difference = (value - comb[stage]) & CIC_MASK
                comb[stage] = value
                value = difference
            results.append(to_signed(value >> shift, SAMPLE_BITS))
        channels.append(results)
    for pair in zip(channels[0], channels[1]):
        outputs.append(pair)
    return outputs


# ------------------------------------------------------------------
# GMSK modulator
# ------------------------------------------------------------------

def precode(bits):
    """Pseudo-symbols a_n = 1 - 2 (x_n xor x_(n-1)), with x_(-1) = 0."""
    previous = 0
    symbols = []
    for bit in bits:
        symbols.append(1 - 2 * ((bit ^ previous) & 1))
        previous = bit & 1
    return symbols


def burst_symbols(bits):
    """Pseudo-symbols entering the pulse filter, one per symbol period.

    Period 0 carries a pad, periods 1 to 80 the burst bits and periods
    81 to 83 pads. Pads are zero bits, so they are precoded like data.
    """
    padded = [0] * RAMP_UP_SYMBOLS + list(bits) + [0] * RAMP_DOWN_SYMBOLS
    return precode(padded)


def ramp_level(period, segment):
    """Amplitude in sixteenths: rises over period 0, falls over period 83."""
    if period == 0:
        return segment + 1
    if period == BURST_PERIODS - 1:
        return SEGMENTS - segment
    return SEGMENTS


def gmsk_phase(bits, d):
    """Exact phase per clk_fe cycle, in units of 2^-24 of a turn, with
    the ramp level (sixteenths) of the same cycle.

    This is the ideal modulator output before the sine table, so
    exp(2j pi phase / 2^24) is the ideal complex baseband.
    """
    if len(bits) != BURST_SYMBOLS:
        raise ValueError("a burst carries 80 bits")
    symbols = burst_symbols(bits)
    cycles_per_segment = 1 << (d - 2)
    shift = 12 - d
    history = [1, 1, 1]
    phase = 0
    trace = []
    for period in range(BURST_PERIODS):
        history = [symbols[period]] + history[:2]
        for segment in range(SEGMENTS):
            frequency = sum(history[k] * PULSE[SEGMENTS * k + segment] for k in range(3))
            level = ramp_level(period, segment)
            for _ in range(cycles_per_segment):
                trace.append((phase, level))
                phase = (phase + (frequency << shift)) & PHASE_MASK
    return trace


def sine_cosine(phase):
    """Table lookup of (cos, sin) for a 24-bit phase, amplitude 511."""
    bin_index = phase >> (PHASE_BITS - 9)
    quadrant = bin_index >> TABLE_INDEX_BITS
    index = bin_index & 0x7F
    rising = QUARTER_SINE[index]
    falling = QUARTER_SINE[127 - index]
    sine = (rising, falling, -rising, -falling)[quadrant]
    cosine = (falling, -rising, -falling, rising)[quadrant]
    return cosine, sine


def scale(value, level):
    magnitude = (abs(value) * level) >> 4
    return -magnitude if value < 0 else magnitude


def gmsk_modulate(bits, d):
    """fe_tx_i and fe_tx_q for every clk_fe cycle of one burst."""
    samples = []
    for phase, level in gmsk_phase(bits, d):
        cosine, sine = sine_cosine(phase)
        samples.append((scale(cosine, level), scale(sine, level)))
    return samples


def gmsk_baseband(bits, d, amplitude=1.0, ramp=True):
    """Ideal complex baseband per clk_fe cycle, without table rounding."""
    samples = []
    for phase, level in gmsk_phase(bits, d):
        gain = amplitude * (level / SEGMENTS if ramp else 1.0)
        samples.append(gain * cmath.exp(2j * math.pi * phase / (1 << PHASE_BITS)))
    return samples


def symbol_centre(n, d):
    """clk_fe cycle, counted from the first valid cycle, at which the
    phase of burst bit n is complete (b_n of the pseudo-symbol rule)."""
    return (n + RAMP_UP_SYMBOLS + 2) << (d + 2)
