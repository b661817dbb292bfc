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


# ------------------------------------------------------------------
# Combiner
# ------------------------------------------------------------------

def saturate(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def combine(length, bursts):
    """LLR store contents after a reception.

    bursts is a list of (erased, llrs) in burst order, llrs holding the
    44 LLRs of a burst that was not erased. Returns the C combined LLRs.
    """
    coded_bits = coded_length(length)
    store = [0] * coded_bits
    for k, (erased, llrs) in enumerate(bursts):
        if erased:
            continue
        for j, position in enumerate(burst_positions(k, coded_bits)):
            store[position] = saturate(store[position] + llrs[j])
    return store


def store_words(store):
    """The combined LLRs as 32-bit store words, byte lane idx & 3."""
    words = []
    for base in range(0, len(store), 4):
        word = 0
        for lane, llr in enumerate(store[base:base + 4]):
            word |= (llr & 0xFF) << (8 * lane)
        words.append(word)
    return words


# ------------------------------------------------------------------
# Viterbi decoder
# ------------------------------------------------------------------

def _branch_patterns():
    """Expected-bit pattern e0 (for d = 0) of every successor state."""
    patterns = []
    for successor in range(STATES):
        bits = expected_bits(successor << 1)
        patterns.append(bits[0] | (bits[1] << 1) | (bits[2] << 2))
    return patterns


BRANCH_PATTERNS = _branch_patterns()


def branch_metrics(llrs):
    """Metric of each expected-bit pattern e (bit i = e_i) for 3 LLRs."""
    metrics = []
    for pattern in range(8):
        total = 0
        for i in range(3):
            if (pattern >> i) & 1:
                total += LLR_LIMIT - llrs[i]
            else:
                total += LLR_LIMIT + llrs[i]
        metrics.append(total)
    return metrics


def acs_step(metrics, branch):
    """One trellis step: new path metrics and the 64 decision bits."""
    new = [0] * STATES
    decisions = 0
    for successor in range(STATES):
        pattern = BRANCH_PATTERNS[successor]
        predecessor = (successor & 31) << 1
        sum0 = (metrics[predecessor] + branch[pattern]) & METRIC_MASK
        sum1 = (metrics[predecessor | 1] + branch[pattern ^ 7]) & METRIC_MASK
        difference = (sum1 - sum0) & METRIC_MASK
        if difference >> (METRIC_BITS - 1):
            new[successor] = sum1
            decisions |= 1 << successor
        else:
            new[successor] = sum0
    return new, decisions


def traceback(decisions, top, bottom):
    """Info bits u_bottom .. u_top traced from state 0 after step top."""
    state = 0
    bits = []
    for t in range(top, bottom - 1, -1):
        bits.append(state >> 5)
        decision = (decisions[t] >> state) & 1
        state = ((state << 1) & 63) | decision
    bits.reverse()
    return bits


def traceback_passes(length):
    """(top, bottom, first, last) of every traceback, in order.

    Each pass traces from state 0 after step top down to step bottom
    and gives the info bits first .. last.
    """
    steps = trellis_steps(length)
    passes = []
    k = 0
    while WINDOW * k + WINDOW + WINDOW_DEPTH < steps:
        bottom = WINDOW * k
        passes.append((bottom + WINDOW + WINDOW_DEPTH - 1, bottom,
                       bottom, bottom + WINDOW - 1))
        k += 1
    passes.append((steps - 1, WINDOW * k, WINDOW * k, 8 * length - 1))
    return passes


def viterbi_decode(length, store):
    """Decoded telegram bytes from the C combined LLRs."""
    steps = trellis_steps(length)
    metrics = [0] + [METRIC_START] * (STATES - 1)
    decisions = []
    for t in range(steps):
        branch = branch_metrics(store[3 * t:3 * t + 3])
        metrics, word = acs_step(metrics, branch)
        decisions.append(word)
    bits = []
    for top, bottom, first, last in traceback_passes(length):
        traced = traceback(decisions, top, bottom)
        bits += traced[first - bottom:last - bottom + 1]
    return bits_to_bytes(bits)


def survivor_words(length, store):
    """Decision words of every step, as written to survivors 0 and 1."""
    steps = trellis_steps(length)
    metrics = [0] + [METRIC_START] * (STATES - 1)
    words = []
    for t in range(steps):
        metrics, word = acs_step(metrics, branch_metrics(store[3 * t:3 * t + 3]))
        words.append((word & 0xFFFFFFFF, word >> 32))
    return words
