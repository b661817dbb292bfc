# ------------------------------------------------------------------
# channel.py  downlink bursts as 12-bit samples at the radio
# ------------------------------------------------------------------

import cmath
import math
import random

from . import frontend
from . import transmit

INPUT_BITS = 12
INPUT_LIMIT = (1 << (INPUT_BITS - 1)) - 1
WINDOW = 512
PHASE_UNITS = 1 << 16


def segment_samples(d):
    """Valid clk_fe cycles of one receive segment: exactly one window.

    The window closes with the segment's last input, so the next retune
    always comes after the segment, however short the gap.
    """
    return WINDOW << d


def quantize(value):
    return max(-INPUT_LIMIT - 1, min(INPUT_LIMIT, int(round(value))))


class Burst:
    """How one burst reaches the receiver.

    delay      clk_fe cycles from the segment's first valid cycle to the burst's
    amplitude  peak of the signal in input steps (2,047 = full scale)
    noise      deviation per rail in input steps
    jammer     amplitude of an interferer from the first data symbol on
    present    False for a burst that never arrives (noise only)
    """

    def __init__(self, delay, amplitude=1000.0, noise=0.0, jammer=0.0, jammer_frequency=0.003,
                 present=True):
        self.delay = delay
        self.amplitude = amplitude
        self.noise = noise
        self.jammer = jammer
        self.jammer_frequency = jammer_frequency
        self.present = present


class Channel:
    """Seeded source of receive segments, so generated files are reproducible.

    The carrier offset is one frequency for a whole reception, and its phase
    runs on across the bursts in time counted in valid clk_fe cycles, which
    is the time base of the detector's tracker.
    """

    def __init__(self, seed, d, hold=1):
        self.random = random.Random(seed)
        self.d = d
        self.hold = hold
        self.carrier(0.0, 0.0)

    def carrier(self, frequency, phase):
        """frequency in phase units per symbol (65,536 = one turn), phase in turns."""
        self.frequency = frequency
        self.phase = phase
        self.time = 0

    def random_carrier(self, first_bin, bins):
        low = (first_bin - 32) * 512
        high = (first_bin + bins - 1 - 32) * 512
        self.carrier(self.random.uniform(low, high), self.random.random())

    def delay_for(self, offset, fraction=0.0):
        """clk_fe delay that puts the pilot start near search offset o."""
        return int(((2 * offset + fraction - 13) * (1 << self.d)))

    def segment(self, bits, burst):
        """(i, q) lists of one segment, one entry per valid clk_fe cycle."""
        cycles = segment_samples(self.d)
        if burst.present:
            baseband = frontend.gmsk_baseband(bits, self.d, burst.amplitude)
        else:
            baseband = []
        symbol_cycles = 1 << (self.d + 2)
        step = 2 * math.pi * self.frequency / PHASE_UNITS / symbol_cycles
        data_start = burst.delay + (frontend.RAMP_UP_SYMBOLS + transmit.PILOT_BITS) * symbol_cycles
        data_end = burst.delay + len(baseband)
        jam_step = 2 * math.pi * burst.jammer_frequency
        i_samples = []
        q_samples = []
        value = 0j
        for cycle in range(cycles):
            if cycle % self.hold == 0:
                # held samples are taken at the middle of their hold time
                centre = cycle + self.hold // 2
                position = centre - burst.delay
                value = 0j
                if 0 <= position < len(baseband):
                    rotation = 2 * math.pi * self.phase + step * (self.time + centre)
                    value = baseband[position] * cmath.exp(1j * rotation)
                if burst.jammer and data_start <= centre < data_end:
                    value += burst.jammer * cmath.exp(1j * jam_step * centre)
                if burst.noise:
                    value += complex(self.random.gauss(0.0, burst.noise), self.random.gauss(0.0, burst.noise))
            i_samples.append(quantize(value.real))
            q_samples.append(quantize(value.imag))
        self.time += cycles
        return i_samples, q_samples

    def idle(self, cycles):
        """Valid clk_fe cycles outside a segment, which the carrier runs on through."""
        self.time += cycles

    def zero_segment(self):
        cycles = segment_samples(self.d)
        self.time += cycles
        return [0] * cycles, [0] * cycles

    def random_burst(self, amplitude=1000.0, noise=0.0, **options):
        """A burst with a random delay inside the search's offsets."""
        offset = self.random.randint(8, 88)
        delay = self.delay_for(offset, self.random.uniform(0.0, 2.0))
        return Burst(delay, amplitude, noise, **options)
