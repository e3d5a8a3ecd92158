# SSB tracker reference model

import math

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

CELLS = 2
HYPOTHESES = 16
OFFSETS = 128
LANE_COUNTS = (16, 32, 64)
SPAN_MIN = 8
SPAN_MAX = 896
REF_WORDS = 64
REF_SLOTS = 14
MAP_BINS = CELLS * HYPOTHESES * OFFSETS
DUMP_BEATS = MAP_BINS // 4
REPORT_BEATS = 7
PACKET_TAG = 0x5B
TABLE_AMPLITUDE = 2047

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

# Register addresses
ID = 0x0000
CAPS = 0x0001
CTRL = 0x0002
STATUS = 0x0003
MISSED = 0x0004
UPDATES = 0x0005
SPAN = 0x0006
GAP = 0x0007
PSHIFT = 0x0008
LOOP = 0x0009
THRESH = 0x000A
FREQ_HYP = 0x0010
RATE_HYP = 0x0014
DFE_FREQ = 0x0018
DFE_RATE = 0x0019
DFE_TIMING = 0x001A
BEST = 0x001B
CAND = 0x0020
REF = 0x1000
MAP = 0x2000

ID_VALUE = 0x53534254

# CTRL fields
CTRL_ENABLE = 1 << 0
CTRL_TRACK = 1 << 1
CTRL_REPORT = 1 << 2
CTRL_DUMP = 1 << 3
CTRL_SERVING = 1 << 4
CTRL_LOAD = (1 << 5, 1 << 6)

# STATUS fields
STATUS_MAP_CLEAR = 1 << 0
STATUS_IDLE = 1 << 4
STATUS_FRESH = (1 << 5, 1 << 6)

# Writable registers: reset value and implemented bits
WRITABLE = {
    CTRL: (0, 0x7F),
    SPAN: (896, 0x3FF),
    GAP: (0, 0x03FF03FF),
    PSHIFT: (32, 0x3F),
    LOOP: (0x40021402, 0x7F0F1F1F),
    THRESH: (1, 0xFFFF),
}
for _index in range(4):
    WRITABLE[FREQ_HYP + _index] = (0, MASK32)
    WRITABLE[RATE_HYP + _index] = (0, MASK32)

EMPTY_ENTRY = (0, 0, 0)


# Width helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Sine and cosine

def sincos_table():
    return [math.floor(TABLE_AMPLITUDE * math.cos(2 * math.pi * i / 4096) + 0.5)
            for i in range(1025)]


TABLE = sincos_table()


def sincos(k):
    quadrant = (k >> 10) & 3
    i = k & 0x3FF
    direct = TABLE[i]
    mirror = TABLE[1024 - i]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return -mirror, direct
    if quadrant == 2:
        return -direct, -mirror
    return mirror, -direct


def phase_index(phase):
    return (phase >> 12) & 0xFFF


COSINE = np.array([sincos(k)[0] for k in range(4096)], dtype=np.int64)
SINE = np.array([sincos(k)[1] for k in range(4096)], dtype=np.int64)


# Hypotheses and NCO

def hypothesis_start(h, freq_hyp, rate_hyp):
    return freq_hyp[h & 3] & MASK32, rate_hyp[(h >> 2) & 3] & MASK32


def nco_step(phase, freq, rate):
    next_phase = (phase + to_signed(freq >> 16, 16)) & MASK24
    next_freq = (freq + rate) & MASK32
    return next_phase, next_freq


def nco_sequence(freq, rate, count):
    phases = []
    freqs = []
    phase = 0
    freq &= MASK32
    rate &= MASK32
    for _ in range(count):
        phases.append(phase)
        freqs.append(freq)
        phase, freq = nco_step(phase, freq, rate)
    return phases, freqs


# Samples and derotation

def unpack_sample(word):
    return tuple(to_signed(word >> (12 * field), 12) for field in range(4))


def pack_sample(x0, y0, x1, y1):
    word = 0
    for field, value in enumerate((x0, y0, x1, y1)):
        word |= to_unsigned(value, 12) << (12 * field)
    return word


def derotate(x, y, c, s):
    i = (x * c + y * s + 1024) >> 11
    q = (y * c - x * s + 1024) >> 11
    return i, q


def broadcast(i, q):
    return i + q, i - q


def derotate_sample(word, phase):
    x0, y0, x1, y1 = unpack_sample(word)
    c, s = sincos(phase_index(phase))
    a0, b0 = broadcast(*derotate(x0, y0, c, s))
    a1, b1 = broadcast(*derotate(x1, y1, c, s))
    return a0, b0, a1, b1


def derotate_window(samples, phases):
    words = np.array([word & MASK48 for word in samples], dtype=np.int64)
    fields = [(words >> (12 * field)) & 0xFFF for field in range(4)]
    x0, y0, x1, y1 = [np.where(field >= 2048, field - 4096, field) for field in fields]
    index = (np.array(phases, dtype=np.int64) >> 12) & 0xFFF
    c = COSINE[index]
    s = SINE[index]
    i0 = (x0 * c + y0 * s + 1024) >> 11
    q0 = (y0 * c - x0 * s + 1024) >> 11
    i1 = (x1 * c + y1 * s + 1024) >> 11
    q1 = (y1 * c - x1 * s + 1024) >> 11
    return np.stack([i0 + q0, i0 - q0, i1 + q1, i1 - q1])


# Reference

def clamp_span(span):
    return max(SPAN_MIN, min(SPAN_MAX, span & 0x3FF))


def reference_positions(words, length, gap_start, gap_length):
    positions = []
    for j in range(length):
        bits = (words[j // REF_SLOTS] >> (2 * (j % REF_SLOTS))) & 3
        valid = not (gap_start <= j < gap_start + gap_length)
        positions.append((bits & 1, bits >> 1, valid))
    return positions


def reference_weights(positions):
    # Real term is u * A + v * B and imaginary term v * A - u * B.
    u = []
    v = []
    for sign_i, sign_q, valid in positions:
        rail_i = 1 - 2 * sign_i
        rail_q = 1 - 2 * sign_q
        u.append((rail_i + rail_q) // 2 if valid else 0)
        v.append((rail_i - rail_q) // 2 if valid else 0)
    return np.array(u, dtype=np.int64), np.array(v, dtype=np.int64)


# Lanes

def lane_terms(a, b, sign_i, sign_q):
    if sign_i == 0 and sign_q == 0:
        return a, -b
    if sign_i == 0:
        return b, a
    if sign_q == 0:
        return -b, -a
    return -a, b


def lane_correlate(streams, positions, offset):
    accumulators = [0, 0, 0, 0]
    for j, (sign_i, sign_q, valid) in enumerate(positions):
        a0, b0, a1, b1 = streams[offset + j]
        if valid:
            real0, imag0 = lane_terms(a0, b0, sign_i, sign_q)
            real1, imag1 = lane_terms(a1, b1, sign_i, sign_q)
        else:
            real0 = imag0 = real1 = imag1 = 0
        terms = (real0, imag0, real1, imag1)
        if j == 0:
            accumulators = list(terms)
        else:
            accumulators = [total + term for total, term in zip(accumulators, terms)]
    return tuple(accumulators)


def correlate_offsets(streams, u, v):
    length = len(u)
    sums = np.empty((4, OFFSETS), dtype=np.int64)
    for antenna in range(2):
        a = sliding_window_view(streams[2 * antenna], length)[:OFFSETS]
        b = sliding_window_view(streams[2 * antenna + 1], length)[:OFFSETS]
        sums[2 * antenna] = a @ u + b @ v
        sums[2 * antenna + 1] = a @ v - b @ u
    return sums


# Power, map and candidates

def power(r0, j0, r1, j1, pshift):
    total = r0 * r0 + j0 * j0 + r1 * r1 + j1 * j1
    return min(total >> (pshift & 0x3F), MASK16)


def power_array(sums, pshift):
    total = (sums * sums).sum(axis=0)
    return np.minimum(total >> (pshift & 0x3F), MASK16)


def map_leak(old, p):
    return min(old - (old >> 4) + (p >> 4), MASK16)


def map_index(cell, h, offset):
    return (cell << 11) | (h << 7) | offset


def map_location(cell, h, offset):
    bank = (offset >> 5) & 3
    address = (cell << 7) | (h << 3) | ((offset >> 2) & 7)
    return bank, address, 16 * (offset & 3)


def dump_location(beat):
    bank = (beat >> 3) & 3
    address = ((beat >> 5) << 3) | (beat & 7)
    return bank, address


def candidate_insert(entries, value, offset, h):
    if value == 0:
        return list(entries)
    for index, entry in enumerate(entries):
        if entry[0] < value:
            return (list(entries[:index]) + [(value, offset, h)] + list(entries[index:]))[:4]
    return list(entries)


def strongest_update(best, p, offset, h):
    return (p, offset, h) if p > best[0] else best


# Loops

def loop_fields(loop_word):
    freq_shift = loop_word & 0x1F
    rate_shift = (loop_word >> 8) & 0x1F
    time_shift = (loop_word >> 16) & 0xF
    target = (loop_word >> 24) & 0x7F
    return freq_shift, rate_shift, time_shift, target


def loop_update(dfe_freq, dfe_rate, e_freq, offset, loop_word):
    freq_shift, rate_shift, time_shift, target = loop_fields(loop_word)
    e_freq = to_signed(e_freq, 32)
    freq = sat32(to_signed(dfe_freq, 32) + (e_freq >> freq_shift))
    rate = sat32(to_signed(dfe_rate, 32) + (e_freq >> rate_shift))
    e_time = to_signed(offset - target, 8)
    timing = to_signed(e_time >> time_shift, 16)
    return freq, rate, timing


# Report and dump

def pack_entry(value, offset, h):
    return ((h & 0xF) << 24) | ((offset & 0x7F) << 16) | (value & MASK16)


def pack_report(updates, missed, serving, loops_updated, skipped,
                dfe_freq, dfe_rate, dfe_timing, best, lists):
    flags = (serving & 1) | (int(loops_updated) << 1) | (int(skipped[0]) << 2) | (int(skipped[1]) << 3)
    beats = [
        (updates & MASK16) | ((missed & MASK16) << 16) | (flags << 32) | (PACKET_TAG << 56),
        to_unsigned(dfe_freq, 32) | (to_unsigned(dfe_rate, 32) << 32),
        to_unsigned(dfe_timing, 16) | ((best[0] & MASK16) << 16)
        | ((best[1] & 0x7F) << 32) | ((best[2] & 0xF) << 40),
    ]
    for cell in range(CELLS):
        entries = [EMPTY_ENTRY] * 4 if skipped[cell] else lists[cell]
        words = [pack_entry(*entry) for entry in entries]
        beats.append(words[0] | (words[1] << 32))
        beats.append(words[2] | (words[3] << 32))
    return beats


def dump_beats(bins):
    beats = []
    for beat in range(DUMP_BEATS):
        word = 0
        for lane in range(4):
            word |= (bins[4 * beat + lane] & MASK16) << (16 * lane)
        beats.append(word)
    return beats


# Transaction-level model

class Snapshot:

    def __init__(self, registers, fresh):
        self.ctrl = registers[CTRL]
        self.length = clamp_span(registers[SPAN])
        self.gap_start = registers[GAP] & 0x3FF
        self.gap_length = (registers[GAP] >> 16) & 0x3FF
        self.pshift = registers[PSHIFT]
        self.loop = registers[LOOP]
        self.thresh = registers[THRESH]
        self.freq_hyp = [registers[FREQ_HYP + index] for index in range(4)]
        self.rate_hyp = [registers[RATE_HYP + index] for index in range(4)]
        self.fresh = list(fresh)

    @property
    def serving(self):
        return 1 if self.ctrl & CTRL_SERVING else 0

    def skipped(self, cell):
        return bool(self.ctrl & CTRL_LOAD[cell])


class WindowResult:

    def __init__(self, report, dump, dfe_valid, dfe, update_passes, pass_cycles):
        self.report = report
        self.dump = dump
        self.dfe_valid = dfe_valid
        self.dfe = dfe
        self.update_passes = update_passes
        self.pass_cycles = pass_cycles


class Tracker:

    def __init__(self, lanes=32):
        if lanes not in LANE_COUNTS:
            raise ValueError(f"LANES must be one of {LANE_COUNTS}, not {lanes}")
        self.lanes = lanes
        self.reference = [[0] * REF_WORDS for _ in range(CELLS)]
        self.core_reset()

    def core_reset(self):
        self.registers = {address: reset for address, (reset, _) in WRITABLE.items()}
        self.missed = 0
        self.updates = 0
        self.dfe_freq = 0
        self.dfe_rate = 0
        self.dfe_timing = 0
        self.best_entry = EMPTY_ENTRY
        self.lists = [[EMPTY_ENTRY] * 4 for _ in range(CELLS)]
        self.fresh_flags = [False] * CELLS
        self.map = [0] * MAP_BINS

    # Register port

    def write(self, addr, data):
        addr &= MASK16
        data &= MASK32
        if addr in WRITABLE:
            self.registers[addr] = data & WRITABLE[addr][1]
            if addr == CTRL:
                self._follow_load_bits()
        elif REF <= addr < REF + CELLS * REF_WORDS:
            cell, word = divmod(addr - REF, REF_WORDS)
            self.reference[cell][word] = data & 0x0FFFFFFF

    def read(self, addr):
        addr &= MASK16
        if addr == ID:
            return ID_VALUE
        if addr == CAPS:
            return self.lanes | (HYPOTHESES << 8) | (SPAN_MAX << 16)
        if addr == STATUS:
            return self.status()
        if addr == MISSED:
            return self.missed
        if addr == UPDATES:
            return self.updates
        if addr in WRITABLE:
            return self.registers[addr]
        if addr == DFE_FREQ:
            return to_unsigned(self.dfe_freq, 32)
        if addr == DFE_RATE:
            return to_unsigned(self.dfe_rate, 32)
        if addr == DFE_TIMING:
            return to_unsigned(self.dfe_timing, 32)
        if addr == BEST:
            return pack_entry(*self.best_entry)
        if CAND <= addr < CAND + 4 * CELLS:
            cell, entry = divmod(addr - CAND, 4)
            return pack_entry(*self.lists[cell][entry])
        if REF <= addr < REF + CELLS * REF_WORDS:
            cell, word = divmod(addr - REF, REF_WORDS)
            return self.reference[cell][word]
        if MAP <= addr < MAP + MAP_BINS:
            return self.map[addr - MAP]
        return 0

    def status(self):
        value = STATUS_IDLE
        for cell in range(CELLS):
            if self.fresh_flags[cell]:
                value |= STATUS_FRESH[cell]
        return value

    def _follow_load_bits(self):
        for cell in range(CELLS):
            if self.registers[CTRL] & CTRL_LOAD[cell]:
                self.fresh_flags[cell] = True

    # Window starts

    def miss(self):
        self.missed = min(self.missed + 1, MASK16)

    def window(self, samples, during=()):
        """Run one accepted window.

        during lists register-port events between the window start and the
        report, in order: ("write", addr, data) or ("miss",). A REF access is
        held until the update ends, and the port carries one access at a
        time, so that access and every event after it land after the update.
        """
        if not self.registers[CTRL] & CTRL_ENABLE:
            raise ValueError("window start with CTRL.ENABLE clear is not accepted")
        snapshot = Snapshot(self.registers, self.fresh_flags)
        length = snapshot.length
        count = length + OFFSETS - 1
        if len(samples) < count:
            raise ValueError(f"window needs {count} samples, got {len(samples)}")
        capture = [word & MASK48 for word in samples[:count]]

        # Split events at the first held access
        early = []
        late = []
        for event in during:
            held = event[0] == "write" and REF <= (event[1] & MASK16) < REF + CELLS * REF_WORDS
            (late if late or held else early).append(event)
        self._apply(early)

        # Update
        ran = [not snapshot.skipped(cell) for cell in range(CELLS)]
        self.best_entry = EMPTY_ENTRY
        streams = None
        if any(ran):
            streams = self._derotate_hypotheses(capture, snapshot)
        for cell in range(CELLS):
            if ran[cell]:
                self._update_cell(cell, streams, snapshot)
            else:
                self.lists[cell] = [EMPTY_ENTRY] * 4
        self.updates = (self.updates + 1) & MASK16
        for cell in range(CELLS):
            if ran[cell]:
                self.fresh_flags[cell] = False
        self._follow_load_bits()
        self._apply(late)

        # Loops
        serving = snapshot.serving
        power_best, offset_best, h_best = self.best_entry
        loops_updated = (bool(snapshot.ctrl & CTRL_TRACK) and ran[serving]
                         and power_best >= snapshot.thresh)
        if loops_updated:
            e_freq = snapshot.freq_hyp[h_best & 3]
            self.dfe_freq, self.dfe_rate, self.dfe_timing = loop_update(
                self.dfe_freq, self.dfe_rate, e_freq, offset_best, snapshot.loop)

        # Report and dump
        report = None
        if snapshot.ctrl & CTRL_REPORT:
            report = pack_report(self.updates, self.missed, serving, loops_updated,
                                 [not flag for flag in ran], self.dfe_freq, self.dfe_rate,
                                 self.dfe_timing, self.best_entry, self.lists)
        dump = dump_beats(self.map) if snapshot.ctrl & CTRL_DUMP else None

        passes = sum(ran) * HYPOTHESES * (OFFSETS // self.lanes)
        return WindowResult(report, dump, loops_updated, self.dfe(), passes,
                            length + self.lanes - 1)

    def _apply(self, events):
        for event in events:
            if event[0] == "write":
                self.write(event[1], event[2])
            elif event[0] == "miss":
                self.miss()
            else:
                raise ValueError(f"unknown event {event!r}")

    def _derotate_hypotheses(self, capture, snapshot):
        streams = []
        for h in range(HYPOTHESES):
            freq, rate = hypothesis_start(h, snapshot.freq_hyp, snapshot.rate_hyp)
            phases, _ = nco_sequence(freq, rate, len(capture))
            streams.append(derotate_window(capture, phases))
        return streams

    def _update_cell(self, cell, streams, snapshot):
        positions = reference_positions(self.reference[cell], snapshot.length,
                                        snapshot.gap_start, snapshot.gap_length)
        u, v = reference_weights(positions)
        fresh = snapshot.fresh[cell]
        serving = cell == snapshot.serving
        entries = [EMPTY_ENTRY] * 4
        best = self.best_entry
        for h in range(HYPOTHESES):
            powers = power_array(correlate_offsets(streams[h], u, v), snapshot.pshift).tolist()
            for offset in range(OFFSETS):
                p = powers[offset]
                index = map_index(cell, h, offset)
                old = 0 if fresh else self.map[index]
                new = map_leak(old, p)
                self.map[index] = new
                entries = candidate_insert(entries, new, offset, h)
                if serving:
                    best = strongest_update(best, p, offset, h)
        self.lists[cell] = entries
        self.best_entry = best

    # Inspection

    def dfe(self):
        return (to_unsigned(self.dfe_freq, 32), to_unsigned(self.dfe_rate, 32),
                to_unsigned(self.dfe_timing, 16))

    def map_bin(self, cell, h, offset):
        return self.map[map_index(cell, h, offset)]

    def candidates(self, cell):
        return list(self.lists[cell])

    def best(self):
        return self.best_entry

    def fresh(self, cell):
        return self.fresh_flags[cell]
