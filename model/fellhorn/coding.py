# ------------------------------------------------------------------
# coding.py  convolutional code, interleaver, combiner and Viterbi
# ------------------------------------------------------------------

GENERATORS = (0o133, 0o171, 0o165)
CONSTRAINT = 7
TAIL = CONSTRAINT - 1
STATES = 1 << TAIL
INTERLEAVE_STEP = 2053
DATA_SYMBOLS = 44
LLR_LIMIT = 127

METRIC_BITS = 14
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_START = 1024

WINDOW = 128
WINDOW_DEPTH = 64


# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

def trellis_steps(length):
    return 8 * length + TAIL


def coded_length(length):
    return 3 * trellis_steps(length)


def info_bits(data):
    bits = []
    for byte in data:
        for k in range(8):
            bits.append((byte >> (7 - k)) & 1)
    return bits


def bits_to_bytes(bits):
    out = bytearray()
    for i in range(0, len(bits) - 7, 8):
        value = 0
        for k in range(8):
            value = (value << 1) | (bits[i + k] & 1)
        out.append(value)
    return bytes(out)


def parity(value):
    return bin(value).count("1") & 1


# ------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------

def encode(data):
    """Coded bits c_0 .. c_{C-1} of a telegram (bytes, 1..84 long)."""
    bits = info_bits(data) + [0] * TAIL
    register = 0
    coded = []
    for bit in bits:
        register = ((register >> 1) | (bit << TAIL)) & 0x7F
        for generator in GENERATORS:
            coded.append(parity(register & generator))
    return coded


def expected_bits(register):
    """Three coded bits for a 7-bit encoder register."""
    return [parity(register & generator) for generator in GENERATORS]


# ------------------------------------------------------------------
# Interleaver
# ------------------------------------------------------------------

def interleave_index(n, coded_bits):
    """Position pi(n) of the coded bit sent as the n-th bit on air."""
    return ((n % coded_bits) * INTERLEAVE_STEP) % coded_bits


def interleave_sequence(count, coded_bits):
    """pi(0) .. pi(count-1) by the incremental rule of the hardware."""
    step = INTERLEAVE_STEP % coded_bits
    index = 0
    sequence = []
    for _ in range(count):
        sequence.append(index)
        index += step
        if index >= coded_bits:
            index -= coded_bits
    return sequence


def burst_positions(k, coded_bits):
    """Coded-bit positions carried by the 44 data symbols of burst k."""
    return [interleave_index(DATA_SYMBOLS * k + j, coded_bits)
            for j in range(DATA_SYMBOLS)]


def burst_coded_bits(coded, k):
    """The 44 data bits x_36 .. x_79 of burst k."""
    return [coded[n] for n in burst_positions(k, len(coded))]
