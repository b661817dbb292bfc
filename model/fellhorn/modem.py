# ------------------------------------------------------------------
# modem.py  top-level model: host packets, radio and samples
# ------------------------------------------------------------------

from . import coding
from . import frontend
from . import search
from . import transmit
from .detect import Detector

# ------------------------------------------------------------------
# Packet and register codes
# ------------------------------------------------------------------

CONFIG_WRITE = 0x01
CONFIG_READ = 0x02
TELEGRAM_UPLOAD = 0x03
RX_START = 0x04
TX_START = 0x05
CONFIG_DATA = 0x82
BURST_REPORT = 0x83
TELEGRAM = 0x84
EVENT = 0x85

TX_DONE = 0x01
UPLOAD_REJECTED = 0x02
START_REJECTED = 0x03
BAD_PACKET = 0x04
FE_RESET_ABORT = 0x05

MAX_LENGTH = 84
MAX_READ = 16
WINDOW = 512

# address: (name, width, reset, smallest, largest); largest None = width only
REGISTERS = {
    0x00: ("ID", 24, 0x4D444D, None, None),
    0x01: ("DECIM", 4, 10, 2, 10),
    0x02: ("RX_GAP", 17, 80000, 64, None),
    0x03: ("TX_GAP", 17, 80000, 64, None),
    0x04: ("IRQ_ENABLE", 4, 0, 0, None),
    0x05: ("IRQ_STATUS", 4, 0, 0, None),
    0x10: ("SEARCH_FIRST", 6, 0, 0, None),
    0x11: ("SEARCH_COUNT", 7, 64, 1, 64),
    0x12: ("DETECT_THRESHOLD", 8, 12, 0, None),
    0x20: ("JAM_THRESHOLD", 8, 32, 0, None),
    0x21: ("LLR_SHIFT", 4, 13, 0, None),
    0x22: ("TRACK_GAIN", 3, 1, 0, None),
}
READ_ONLY = {0x00}

IRQ_TELEGRAM = 1
IRQ_EVENT = 2
IRQ_REPORT = 4
IRQ_DROPPED = 8

# Flags of an expected egress word, read by the testbench
FLAG_LAST = 0x01
FLAG_FIGURES = 0x02
FLAG_LOSABLE = 0x04
FLAG_REPORT_P0 = 0x08
FLAG_PROTECTED = 0x10

# Builder timing of a report, in clk_core cycles from the close of its
# window. The detector cycles are those measured on the RTL, because the
# detector's own budget gives them only roughly, and the builder's state
# at one cycle needs them exactly. An overrun job is taken as a burst
# not found. The handover counts the result's passage from the
# correlator bank to the detector and from the detector to the builder.
LANES = 3
DETECT_CYCLES = {"first": 4651, "tracked": 4676, "jammed": 1091, "missing": 4}
HANDOVER_CYCLES = 5
REPORT_WORDS = 8

# Cycles that the combiner spends on one LLR word, from the read request
# to the write, both counted. A report gives the largest of them since
# RX_START as combine_word_cycles, or 0 while no LLR word has been
# combined.
COMBINE_WORD_CYCLES = 4

# Radio control events, in the order the testbench logs them within one cycle
RETUNE = 0x01
RX_ON = 0x02
RX_OFF = 0x03
TX_ON = 0x04
TX_OFF = 0x05


def words_for(length):
    return (length + 3) // 4


def pack_bytes(data):
    words = [0] * words_for(len(data))
    for index, byte in enumerate(data):
        words[index // 4] |= byte << (8 * (index % 4))
    return words


def unpack_bytes(words, length):
    return bytes((words[i // 4] >> (8 * (i % 4))) & 0xFF for i in range(length))


def header(kind, arg, seq, count):
    return ((kind & 0xFF) << 24) | ((arg & 0xFF) << 16) | ((seq & 0xFF) << 8) | (count & 0xFF)


# ------------------------------------------------------------------
# Ingress packet builders
# ------------------------------------------------------------------

def config_write(pairs):
    return [header(CONFIG_WRITE, 0, 0, 0)] + [((reg & 0xFF) << 24) | (value & 0xFFFFFF) for reg, value in pairs]


def config_read(registers):
    return [header(CONFIG_READ, 0, 0, 0)] + [(reg & 0xFF) << 24 for reg in registers]


def telegram_upload(data):
    return [header(TELEGRAM_UPLOAD, len(data), 0, 0)] + pack_bytes(data)


def rx_start(count, length, base, step):
    return [header(RX_START, 0, 0, 0),
            ((count & 0xFF) << 24) | ((length & 0xFF) << 16) | ((base & 0xFF) << 8) | (step & 0xFF)]


def tx_start(count, base, step):
    return [header(TX_START, 0, 0, 0),
            ((count & 0xFF) << 24) | ((base & 0xFF) << 8) | (step & 0xFF)]


# ------------------------------------------------------------------
# Modem
# ------------------------------------------------------------------

class Modem:
    """Transaction model of fellhorn_mdm seen from its ports.

    Ingress packets go in through ingress(). The model keeps the egress
    packets in the order the design writes them, the radio control events,
    the transmit samples and the receive samples delivered to the front
    end. Receive segments are queued with deliver() before the packet
    that starts their reception.
    """

    def __init__(self):
        self.packets = []
        self.radio = []
        self.tx_samples = []
        self.segments = []
        self.overrun = set()
        self.fe_inputs_i = []
        self.fe_inputs_q = []
        self.decimated = []
        self.fe_restart_inputs = 0
        self.active = None
        self.report_cycles = None
        self.telegram_length = None
        self.answer_registers = 0
        # With exact_figures set, a report's P6 holds the search_cycles and
        # combine_word_cycles that the design gives and is compared whole.
        # It holds only where each search starts at its window's close.
        # Otherwise P6 is left to the testbench's bounds.
        self.exact_figures = False
        self.core_reset()

    # Resets
    def core_reset(self):
        self.active = None
        self.registers = {address: entry[2] for address, entry in REGISTERS.items()}
        self.seq = 0
        self.dropped = 0
        self.telegram = None
        self.detector = Detector()

    def fe_reset(self):
        self.fe_restart()
        self.emit_event(FE_RESET_ABORT)

    def fe_restart(self):
        """The decimator after an fe reset, with no schedule to abort."""
        # Zero inputs that the radio gives right after the reset move the
        # decimation phase, so they are kept as the decimator counts them
        self.fe_inputs_i = [0] * self.fe_restart_inputs
        self.fe_inputs_q = [0] * self.fe_restart_inputs
        self.decimated = frontend.cic_decimate(self.fe_inputs_i, self.fe_inputs_q,
                                               [1] * self.fe_restart_inputs, self.registers[0x01])

    # Egress packets
    def emit(self, kind, arg, payload, flags=None):
        words = [header(kind, arg, self.seq, len(payload))] + list(payload)
        word_flags = list(flags) if flags else [0] * len(words)
        word_flags[-1] |= FLAG_LAST
        if kind == TELEGRAM:
            word_flags[0] |= FLAG_PROTECTED
        self.packets.append(list(zip(word_flags, words)))
        self.seq = (self.seq + 1) & 0xFF
        bit = {TELEGRAM: IRQ_TELEGRAM, EVENT: IRQ_EVENT, BURST_REPORT: IRQ_REPORT}.get(kind, 0)
        self.registers[0x05] |= bit
        return len(self.packets) - 1

    def emit_event(self, code):
        return self.emit(EVENT, code, [])

    def mark_losable(self, index):
        flags, word = self.packets[index][0]
        self.packets[index][0] = (flags | FLAG_LOSABLE, word)

    def drop(self, index):
        """A packet that was dropped and counted, for lack of room or for a
        host reset.

        The drop sets IRQ_STATUS bit 3. The bit that the packet's emission
        set is left as it is, so a run clears bits 0 to 2 before it reads
        IRQ_STATUS.
        """
        del self.packets[index]
        self.dropped += 1
        self.registers[0x05] |= IRQ_DROPPED

    def mark_unprotected(self, index):
        flags, word = self.packets[index][0]
        self.packets[index][0] = (flags & ~FLAG_PROTECTED, word)

    def irq(self):
        return int((self.registers[0x05] & self.registers[0x04]) != 0)

    # Packet builder read-out
    def report_state(self, cycles):
        """Builder state `cycles` clk_core cycles after the close of the
        window whose report is due, REPORT while it writes that report.

        The count holds for a window whose search starts at its close and
        whose report finds the builder idle.
        """
        first, last = self.report_cycles
        return "REPORT" if first <= cycles < last else "IDLE"

    def answer_state(self, cycles):
        """Builder state `cycles` clk_core cycles after it picked the last
        CONFIG_DATA answer, CONFIG while it writes the register words.

        The header waits one cycle for the decoder clock, which is stopped
        while the builder and the decoder are idle.
        """
        return "CONFIG" if 1 <= cycles < 2 + self.answer_registers else "IDLE"

    def telegram_state(self, words):
        """Builder state once the host has taken `words` words of the due
        telegram at its full rate, TELEGRAM while it waits for the bytes of
        the final traceback.

        Bytes before the final traceback leave at once, so the builder is
        certain to wait only after the words that they fill.
        """
        length = self.telegram_length
        passes = coding.traceback_passes(length)
        early_bytes = (passes[-1][2] // 8) if len(passes) > 1 else length
        early_words = 2 + early_bytes // 4
        if 1 <= words <= early_words < 2 + words_for(length):
            return "TELEGRAM"
        return "IDLE"

    # Host ingress
    def ingress(self, words):
        kind = (words[0] >> 24) & 0xFF
        arg = (words[0] >> 16) & 0xFF
        payload = words[1:]
        if kind == CONFIG_WRITE:
            self.config_write(payload)
        elif kind == CONFIG_READ:
            self.config_read(payload)
        elif kind == TELEGRAM_UPLOAD:
            self.upload(arg, payload, self.active == "tx")
        elif kind in (RX_START, TX_START) and self.active and len(payload) == 1:
            self.emit_event(START_REJECTED)
        elif kind == RX_START:
            self.rx_start(payload)
        elif kind == TX_START:
            self.tx_start(payload)
        else:
            self.emit_event(BAD_PACKET)

    def config_write(self, payload):
        bad = False
        for word in payload:
            address = (word >> 24) & 0xFF
            value = word & 0xFFFFFF
            entry = REGISTERS.get(address)
            if entry is None or address in READ_ONLY:
                bad = True
                continue
            _, width, _, smallest, largest = entry
            if value >> width or value < smallest or (largest is not None and value > largest):
                bad = True
                continue
            if address == 0x05:
                self.registers[address] &= ~value & 0xF
            else:
                self.registers[address] = value
        if bad:
            self.emit_event(BAD_PACKET)

    def config_read(self, payload):
        if len(payload) > MAX_READ:
            self.emit_event(BAD_PACKET)
            return
        self.answer_registers = len(payload)
        answer = []
        for word in payload:
            address = (word >> 24) & 0xFF
            answer.append((address << 24) | self.registers.get(address, 0))
        self.emit(CONFIG_DATA, 0, answer)

    def upload(self, length, payload, running_tx=False):
        if running_tx:
            self.emit_event(UPLOAD_REJECTED)
            return
        if not payload:
            self.emit_event(BAD_PACKET)
            return
        self.telegram = None
        if length == 0 or length > MAX_LENGTH or len(payload) != words_for(length):
            self.emit_event(BAD_PACKET)
            return
        self.telegram = unpack_bytes(payload, length)

    def cut_upload(self):
        """An upload whose payload had started and that a reset cut."""
        self.telegram = None

    # Receive
    def deliver(self, segment_i, segment_q, gap=0):
        """Queues a segment, and `gap` zero inputs that follow its window
        while the radio stays on, outside any window."""
        self.segments.append((list(segment_i), list(segment_q), gap))

    def run_segment(self):
        """Feeds the next queued segment to the CIC and returns its window."""
        segment_i, segment_q, gap = self.segments.pop(0)
        d = self.registers[0x01]
        before = len(self.decimated)
        self.fe_inputs_i += segment_i
        self.fe_inputs_q += segment_q
        outputs = frontend.cic_decimate(self.fe_inputs_i, self.fe_inputs_q,
                                        [1] * len(self.fe_inputs_i), d)
        self.decimated = outputs
        window = outputs[before:before + WINDOW]
        if len(window) < WINDOW:
            raise ValueError("a segment must give at least 512 decimated samples")
        if gap:
            self.fe_inputs_i += [0] * gap
            self.fe_inputs_q += [0] * gap
            self.decimated = frontend.cic_decimate(self.fe_inputs_i, self.fe_inputs_q,
                                                   [1] * len(self.fe_inputs_i), d)
        words = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in window]
        return words, before

    def rx_start(self, payload, hooks=None, abort=None):
        if len(payload) != 1:
            self.emit_event(BAD_PACKET)
            return None
        count = (payload[0] >> 24) & 0xFF
        length = (payload[0] >> 16) & 0xFF
        base = (payload[0] >> 8) & 0xFF
        step = payload[0] & 0xFF
        if count == 0 or length == 0 or length > MAX_LENGTH:
            self.emit_event(BAD_PACKET)
            return None
        return self.receive(count, length, base, step, hooks, abort)

    def receive(self, count, length, base, step, hooks=None, abort=None):
        """One reception.

        hooks[k] is called before the report of burst k is written and
        hooks[(k, "after")] after it, for packets that the host sends while
        the reception runs. abort = (k,
        reset) ends the reception with a core or fe reset after the retune
        for window k: a core reset cuts every report still to come, while
        after an fe reset the reports of the bursts before k stand.
        """
        hooks = hooks or {}
        self.active = "rx"
        self.detector.reset()
        first = self.registers[0x10]
        bins = self.registers[0x11]
        threshold = self.registers[0x12]
        detector_registers = {0x20: self.registers[0x20], 0x21: self.registers[0x21],
                              0x22: self.registers[0x22]}
        bursts = []
        results = []
        self.telegram_length = length
        self.radio.append((RX_ON, 0))
        for k in range(count):
            channel = (base + k * step) & 0xFF
            self.radio.append((RETUNE, channel))
            if abort is not None and k == abort[0]:
                if k in hooks:
                    hooks[k]()
                self.active = None
                if abort[1] == "core":
                    self.radio.append((RX_OFF, 0))
                    self.core_reset()
                else:
                    self.fe_reset()
                return {"aborted": True, "results": results}
            words, window_start = self.run_segment()
            if abort is not None and abort[1] == "core":
                continue
            if k in self.overrun:
                job = {"overrun": True}
            else:
                found = search.search(words, first, bins, threshold)
                best = found.candidates[0]
                job = {
                    "overrun": False,
                    "found": found.found,
                    "offset": best[1],
                    "bin": best[2],
                    "cand": [search.candidate_word(c) for c in found.candidates],
                    "window_start": window_start,
                    "search_cycles": found.cycles,
                }
            tracked = self.detector.valid
            result = self.detector.process(job, words, detector_registers)
            self.report_cycles = self.report_timing(job, result, tracked, first, bins)
            result["channel"] = channel
            result["window"] = words
            results.append(result)
            bursts.append((result["erased"], result["llrs"]))
            if k in hooks:
                hooks[k]()
            figures = None
            if self.exact_figures:
                searched = 0 if job["overrun"] else search.search_cycles(first, bins, LANES)
                combined = any(not erased for erased, _ in bursts)
                figures = (searched << 14) | (COMBINE_WORD_CYCLES if combined else 0)
            self.emit_report(k, result, figures)
            if (k, "after") in hooks:
                hooks[(k, "after")]()
        self.radio.append((RX_OFF, 0))
        self.active = None
        store = coding.combine(length, bursts)
        data = coding.viterbi_decode(length, store)
        received = sum(1 for erased, _ in bursts if not erased)
        erased = len(bursts) - received
        telegram = self.emit(TELEGRAM, length, [(received << 24) | (erased << 16)] + pack_bytes(data))
        return {"telegram": telegram,"aborted": False, "results": results, "data": data, "store": store}

    def report_timing(self, job, result, tracked, first, bins):
        """First and last cycle + 1 of a report's words, from its window's close."""
        if job["overrun"]:
            searched = 0
        else:
            searched = search.search_cycles(first, bins, LANES)
        if result["overrun"] or not result["found"]:
            detected = DETECT_CYCLES["missing"]
        elif result["jammed"]:
            detected = DETECT_CYCLES["jammed"]
        else:
            detected = DETECT_CYCLES["tracked" if tracked else "first"]
        start = searched + detected + HANDOVER_CYCLES
        return start, start + REPORT_WORDS

    def emit_report(self, k, result, figures=None):
        """The report of burst k. figures is the whole P6 word where the
        model knows it, or None for a P6 held to bounds."""
        overrun = 1 if result["overrun"] else 0
        found = 0 if overrun else result["found"]
        jammed = 0 if overrun else result["jammed"]
        erased = 1 if overrun else result["erased"]
        candidates = [0, 0, 0, 0] if overrun else list(result["cand"]) + [0] * (4 - len(result["cand"]))
        phase = 0 if (overrun or not found) else result["phase"]
        frequency = 0 if (overrun or not found) else result["frequency"]
        flag = (found << 31) | (jammed << 30) | (erased << 29) | (overrun << 28) | (result["channel"] << 16)
        flag |= min(self.dropped, 0xFFFF)
        self.dropped = 0
        payload = [flag] + candidates + [(phase << 16) | (frequency & 0xFFFF), figures or 0]
        flags = [0, FLAG_REPORT_P0, 0, 0, 0, 0, 0, FLAG_FIGURES if figures is None else 0]
        return self.emit(BURST_REPORT, k, payload, flags)

    # Transmit
    def tx_start(self, payload, during=None, abort=None):
        if len(payload) != 1:
            self.emit_event(BAD_PACKET)
            return
        count = (payload[0] >> 24) & 0xFF
        base = (payload[0] >> 8) & 0xFF
        step = payload[0] & 0xFF
        if count == 0:
            self.emit_event(BAD_PACKET)
            return
        if self.telegram is None:
            self.emit_event(START_REJECTED)
            return
        self.transmit(count, base, step, during, abort)

    def transmit(self, count, base, step, during=None, abort=None):
        """One transmission. abort = (k, reset) ends it with a core or fe
        reset while burst k is sent. The samples of that burst are listed
        whole, because the testbench stops comparing at the reset.
        abort = (k, reset, "gap") puts the reset in the gap after the
        retune for burst k, before fe_tx_on rises. abort = (0, reset,
        "encode") puts it in the encoding, before the first retune."""
        self.active = "tx"
        d = self.registers[0x01]
        if abort is not None and abort[2:] == ("encode",):
            if during:
                during()
            self.active = None
            if abort[1] == "core":
                self.core_reset()
            else:
                self.fe_reset()
            return
        for k in range(count):
            self.radio.append((RETUNE, (base + k * step) & 0xFF))
            if abort is not None and k == abort[0] and abort[2:] == ("gap",):
                if during:
                    during()
                self.active = None
                if abort[1] == "core":
                    self.core_reset()
                else:
                    self.fe_reset()
                return
            self.radio.append((TX_ON, 0))
            bits = transmit.burst_bits(self.telegram, k)
            self.tx_samples += frontend.gmsk_modulate(bits, d)
            if abort is not None and k == abort[0]:
                if during:
                    during()
                self.active = None
                if abort[1] == "core":
                    self.radio.append((TX_OFF, 0))
                    self.core_reset()
                else:
                    self.fe_reset()
                return
            self.radio.append((TX_OFF, 0))
        if during:
            during()
        self.active = None
        self.emit_event(TX_DONE)

    def burst_cycles(self):
        return frontend.BURST_PERIODS << (self.registers[0x01] + 2)
