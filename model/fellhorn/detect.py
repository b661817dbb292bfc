# ------------------------------------------------------------------
# detect.py  pilot estimation, tracking, jam test and soft bits
# ------------------------------------------------------------------

PILOT = 0xE4B1D287A
PILOT_SYMBOLS = 36
DATA_SYMBOLS = 44
SEGMENT = 9
SEGMENTS = PILOT_SYMBOLS // SEGMENT

ANGLE_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
CORDIC_STEPS = 14
CORDIC_WIDTH = 20

FREQUENCY_BITS = 20
FREQUENCY_SCALE = 2913
INTERCEPT_SCALE = 35
PHASE_GATE = 1 << 14
INTERVAL_BITS = 22
ACCUMULATOR_BITS = 22
DATA_START = 4 * PILOT_SYMBOLS - 3
DATA_END = 4 * (PILOT_SYMBOLS + DATA_SYMBOLS - 1) + 3

TAPS = (8, 11, 14, 15, 14, 11, 8)
LLR_LIMIT = 127

JAM_THRESHOLD_RESET = 32
LLR_SHIFT_RESET = 13
TRACK_GAIN_RESET = 1

REGISTER_ADDRESSES = {
    0x20: "JAM_THRESHOLD",
    0x21: "LLR_SHIFT",
    0x22: "TRACK_GAIN",
}


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pilot_bit(p):
    return (PILOT >> (PILOT_SYMBOLS - 1 - p)) & 1


def sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def magnitude(word):
    i, q = sample(word)
    return abs(i) + abs(q)


# round(atan(2^-i) * 2^18 / (2 pi))
ARCTANGENT = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
              163, 81, 41, 20, 10, 5)


# ------------------------------------------------------------------
# CORDIC
# ------------------------------------------------------------------

def rotate(x, y, angle):
    """Rotate (x, y) by +angle (18-bit turn), gain 1.6468."""
    quadrant = ((angle + (1 << 15)) >> 16) & 3
    z = signed(angle - (quadrant << 16), ANGLE_BITS)
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y = x - (y >> i), y + (x >> i)
            z -= ARCTANGENT[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            z += ARCTANGENT[i]
        x = signed(x, CORDIC_WIDTH)
        y = signed(y, CORDIC_WIDTH)
        z = signed(z, ANGLE_BITS)
    return x, y


def vector(x, y):
    """Angle of (x, y) as an 18-bit turn."""
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += ARCTANGENT[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= ARCTANGENT[i]
        x = signed(x, CORDIC_WIDTH)
        y = signed(y, CORDIC_WIDTH)
        z &= ANGLE_MASK
    return z


# ------------------------------------------------------------------
# Detector with burst-to-burst tracker
# ------------------------------------------------------------------

def register_values(registers):
    values = {
        "JAM_THRESHOLD": JAM_THRESHOLD_RESET,
        "LLR_SHIFT": LLR_SHIFT_RESET,
        "TRACK_GAIN": TRACK_GAIN_RESET,
    }
    for key, value in (registers or {}).items():
        name = REGISTER_ADDRESSES.get(key, key)
        values[name] = value
    return (values["JAM_THRESHOLD"] & 0xFF,
            values["LLR_SHIFT"] & 0xF,
            values["TRACK_GAIN"] & 0x7)


class Detector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = False
        self.phase = 0
        self.frequency = 0
        self.time = 0

    # Pilot phase and frequency
    def estimate(self, words, start, bin_index):
        step = ((bin_index - 32) * 512 + 0x4000) & 0xFFFF
        angle = 0
        sums = [[0, 0] for _ in range(SEGMENTS)]
        for p in range(PILOT_SYMBOLS):
            pilot_angle = (angle + (pilot_bit(p) << 15)) & 0xFFFF
            theta = (-(pilot_angle << 2)) & ANGLE_MASK
            x, y = rotate(*sample(words[start + 4 * p]), theta)
            sums[p // SEGMENT][0] += x
            sums[p // SEGMENT][1] += y
            angle = (angle + step) & 0xFFFF
        phases = [vector(sx >> 2, sy >> 2) for sx, sy in sums]
        steps = [signed(phases[k + 1] - phases[k], ANGLE_BITS)
                 for k in range(SEGMENTS - 1)]
        slope = 3 * steps[0] + 4 * steps[1] + 3 * steps[2]
        residual = (slope * FREQUENCY_SCALE) >> 16
        centre = (phases[0] + ((3 * steps[0] + 2 * steps[1] + steps[2]) >> 2)) & ANGLE_MASK
        phase = (centre - ((residual * INTERCEPT_SCALE) >> 3)) & ANGLE_MASK
        frequency = ((bin_index - 32) * 512 * 16) + residual
        return phase, frequency

    # Data against pilot magnitude
    def jammed(self, words, start, threshold):
        pilot = sum(magnitude(words[start + 4 * n]) for n in range(PILOT_SYMBOLS))
        data = sum(magnitude(words[start + 4 * n])
                   for n in range(PILOT_SYMBOLS, PILOT_SYMBOLS + DATA_SYMBOLS))
        if threshold == 0:
            return False
        return 144 * data > 11 * pilot * threshold

    # Tracker update
    def track(self, phase, frequency, now, gain):
        if not self.valid:
            return phase, frequency
        interval = (now - self.time) & ((1 << INTERVAL_BITS) - 1)
        predicted = (self.phase + ((self.frequency * interval) >> 4)) & ANGLE_MASK
        error = signed(phase - predicted, ANGLE_BITS)
        if -PHASE_GATE <= error < PHASE_GATE:
            phase = (predicted + (error >> gain)) & ANGLE_MASK
        frequency = self.frequency + ((frequency - self.frequency) >> gain)
        return phase, frequency

    # Derotation, matched filter and scaling
    def soft_bits(self, words, start, phase, frequency, shift):
        mask = (1 << ACCUMULATOR_BITS) - 1
        angle = ((phase << 4) + frequency * DATA_START) & mask
        sums = [0] * DATA_SYMBOLS
        for offset in range(DATA_START, DATA_END + 1):
            theta = (-(angle >> 4)) & ANGLE_MASK
            x, y = rotate(*sample(words[start + offset]), theta)
            m = offset - 4 * PILOT_SYMBOLS
            for j in range(DATA_SYMBOLS):
                k = m - 4 * j
                if -3 <= k <= 3:
                    value = (x if j % 2 == 0 else y) * TAPS[k + 3]
                    sums[j] += -value if j % 4 < 2 else value
            angle = (angle + frequency) & mask
        return [max(-LLR_LIMIT, min(LLR_LIMIT, s >> shift)) for s in sums]

    def process(self, job, buffer_words, registers=None):
        threshold, shift, gain = register_values(registers)
        result = {
            "found": 0,
            "jammed": 0,
            "erased": 1,
            "overrun": 1 if job.get("overrun") else 0,
            "phase": 0,
            "frequency": 0,
            "cand": list(job.get("cand", [0, 0, 0, 0])),
            "search_cycles": job.get("search_cycles", 0),
            "llrs": None,
        }
        if result["overrun"] or not job.get("found"):
            return result

        start = 2 * job["offset"]
        bin_index = job["bin"]
        jammed = self.jammed(buffer_words, start, threshold)
        phase, frequency = self.estimate(buffer_words, start, bin_index)
        now = (job["window_start"] + start) & 0xFFFFFFFF
        phase, frequency = self.track(phase, frequency, now, gain)

        result["found"] = 1
        result["jammed"] = 1 if jammed else 0
        result["erased"] = result["jammed"]
        result["phase"] = phase >> 2
        result["frequency"] = (frequency >> 4) & 0xFFFF
        if jammed:
            return result

        self.valid = True
        self.phase = phase
        self.frequency = frequency
        self.time = now
        result["llrs"] = self.soft_bits(buffer_words, start, phase, frequency, shift)
        return result
