# SSB tracker model self-tests

import cmath
import math
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.ssb_model import (
    BEST, CAND, CAPS, CTRL, CTRL_DUMP, CTRL_ENABLE, CTRL_LOAD, CTRL_REPORT, CTRL_SERVING,
    CTRL_TRACK, DFE_FREQ, DFE_RATE, DFE_TIMING, EMPTY_ENTRY, FREQ_HYP, GAP, ID, LOOP, MAP,
    MISSED, PSHIFT, RATE_HYP, REF, SPAN, STATUS, TABLE, THRESH, UPDATES, Tracker,
    broadcast, candidate_insert, correlate_offsets, derotate, derotate_sample,
    derotate_window, dump_beats, dump_location, fits_signed, hypothesis_start, lane_correlate,
    lane_terms, loop_update, map_index, map_leak, map_location, nco_sequence, pack_entry,
    pack_report, pack_sample, power, reference_positions, reference_weights, sat32, sincos,
    strongest_update, to_signed, to_unsigned, unpack_sample,
)

RUN_ALL = CTRL_ENABLE | CTRL_TRACK | CTRL_REPORT | CTRL_DUMP


# Stimulus helpers

def random_reference(rng):
    return [rng.getrandbits(28) for _ in range(64)]


def load_reference(tracker, cell, words):
    for word, value in enumerate(words):
        tracker.write(REF + 64 * cell + word, value)


def reference_window(words, length, offset, amplitude, phases=None, count=1023):
    # Rotate each symbol forward by the hypothesis phase, so derotation undoes it.
    positions = reference_positions(words, length, 0, 0)
    samples = [0] * count
    for j, (sign_i, sign_q, _) in enumerate(positions):
        n = offset + j
        symbol = complex(1 - 2 * sign_i, 1 - 2 * sign_q) * amplitude
        if phases is not None:
            symbol *= cmath.exp(2j * math.pi * phases[n] / (1 << 24))
        x = max(-2048, min(2047, round(symbol.real)))
        y = max(-2048, min(2047, round(symbol.imag)))
        samples[n] = pack_sample(x, y, x, y)
    return samples


# Sine and cosine

def test_table_extremes():
    assert len(TABLE) == 1025
    assert TABLE[0] == 2047
    assert TABLE[512] == 1447
    assert TABLE[1024] == 0
    assert all(TABLE[i] >= TABLE[i + 1] for i in range(1024))


def test_table_has_no_near_ties():
    for i in range(1025):
        fraction = (2047 * math.cos(2 * math.pi * i / 4096) + 0.5) % 1.0
        assert i in (0, 1024) or 1e-6 < fraction < 1 - 1e-6, i


def test_quadrant_symmetry():
    for k in range(4096):
        c, s = sincos(k)
        assert -2047 <= c <= 2047 and -2047 <= s <= 2047
        assert sincos((k + 1024) % 4096) == (-s, c)
        assert sincos((4096 - k) % 4096) == (c, -s)
    assert sincos(0) == (2047, 0)
    assert sincos(1024) == (0, 2047)
    assert sincos(2048) == (-2047, 0)
    assert sincos(3072) == (0, -2047)


# NCO

def test_nco_fraction_bits():
    phases, freqs = nco_sequence(0xFFFF, 1, 4)
    assert phases == [0, 0, 1, 2]
    assert freqs == [0xFFFF, 0x10000, 0x10001, 0x10002]

    phases, _ = nco_sequence(0x8000, 0, 100)
    assert set(phases) == {0}

    phases, _ = nco_sequence(0xFFFF0000, 0, 3)
    assert phases == [0, 0xFFFFFF, 0xFFFFFE]


def test_nco_wraps():
    phases, freqs = nco_sequence(0x7FFF0000, 0x10000, 3)
    assert phases == [0, 0x7FFF, 0xFFFFFF]
    assert freqs[1] == 0x80000000

    _, freqs = nco_sequence(0xFFFFFFFF, 1, 2)
    assert freqs == [0xFFFFFFFF, 0]


def test_nco_matches_closed_form():
    rng = random.Random(3)
    for _ in range(20):
        freq = rng.getrandbits(32)
        rate = rng.getrandbits(32)
        phases, freqs = nco_sequence(freq, rate, 200)
        total = 0
        for n in range(200):
            step = (freq + n * rate) % (1 << 32)
            assert freqs[n] == step
            assert phases[n] == total % (1 << 24)
            total += to_signed(step >> 16, 16)


def test_hypothesis_indices():
    freq_hyp = [10, 11, 12, 13]
    rate_hyp = [20, 21, 22, 23]
    assert hypothesis_start(0, freq_hyp, rate_hyp) == (10, 20)
    assert hypothesis_start(6, freq_hyp, rate_hyp) == (12, 21)
    assert hypothesis_start(15, freq_hyp, rate_hyp) == (13, 23)


# Samples and derotation

def test_sample_fields():
    word = pack_sample(-2048, 2047, -1, 1)
    assert word == (0x800 | 0x7FF << 12 | 0xFFF << 24 | 0x001 << 36)
    assert unpack_sample(word) == (-2048, 2047, -1, 1)


def test_derotation_rounds_half_up():
    assert derotate(1, 0, 1024, 0) == (1, 0)
    assert derotate(-1, 0, 1024, 0) == (0, 0)
    assert derotate(-3, 0, 1024, 0) == (-1, 0)
    assert derotate(0, 3, 1024, 0) == (0, 2)


def test_derotation_full_scale_every_octant():
    corners = [-2048, 2047]
    largest = 0
    for k in range(4096):
        c, s = sincos(k)
        for x in corners:
            for y in corners:
                i, q = derotate(x, y, c, s)
                a, b = broadcast(i, q)
                assert fits_signed(i, 13) and fits_signed(q, 13)
                assert abs(i) <= 2896 and abs(q) <= 2896
                assert fits_signed(a, 14) and fits_signed(b, 14)
                assert abs(a) <= 4096 and abs(b) <= 4096
                largest = max(largest, abs(i), abs(q))
    assert largest > 2047

    # Check the 45 degree case that overflows 12 bits
    c, s = sincos(512)
    assert derotate(2047, 2047, c, s) == (2893, 0)


def test_derotate_window_matches_scalar():
    rng = random.Random(5)
    samples = [rng.getrandbits(48) for _ in range(300)]
    samples[0] = pack_sample(-2048, -2048, 2047, -2048)
    phases, _ = nco_sequence(rng.getrandbits(32), rng.getrandbits(32), 300)
    streams = derotate_window(samples, phases)
    for n in range(300):
        assert tuple(streams[:, n]) == derotate_sample(samples[n], phases[n])


# Reference and lanes

def test_reference_slots_and_masks():
    words = [0] * 64
    words[0] = 0b10 << 0 | 0b01 << 2 | 0b11 << 26
    words[1] = 0b11 << 0
    words[63] = 0b11 << 26
    positions = reference_positions(words, 896, 0, 0)
    assert positions[0] == (0, 1, True)
    assert positions[1] == (1, 0, True)
    assert positions[13] == (1, 1, True)
    assert positions[14] == (1, 1, True)
    assert positions[895] == (1, 1, True)

    positions = reference_positions(words, 20, 3, 4)
    assert len(positions) == 20
    assert [valid for _, _, valid in positions] == [j not in (3, 4, 5, 6) for j in range(20)]

    positions = reference_positions(words, 20, 18, 1000)
    assert [valid for _, _, valid in positions] == [j < 18 for j in range(20)]


def test_lane_terms_are_conjugate_product():
    for i in (-5, 3):
        for q in (7, -2):
            a, b = broadcast(i, q)
            for sign_i in (0, 1):
                for sign_q in (0, 1):
                    reference = complex(1 - 2 * sign_i, 1 - 2 * sign_q)
                    product = complex(i, q) * reference.conjugate()
                    assert lane_terms(a, b, sign_i, sign_q) == (product.real, product.imag)


def test_lane_correlation_matches_numpy():
    rng = random.Random(7)
    length = 40
    samples = [rng.getrandbits(48) for _ in range(length + 127)]
    phases, _ = nco_sequence(rng.getrandbits(32), rng.getrandbits(32), len(samples))
    streams = derotate_window(samples, phases)
    scalar = [derotate_sample(word, phase) for word, phase in zip(samples, phases)]
    positions = reference_positions(random_reference(rng), length, 9, 5)
    sums = correlate_offsets(streams, *reference_weights(positions))
    for offset in range(128):
        assert lane_correlate(scalar, positions, offset) == tuple(sums[:, offset])


def test_accumulators_at_full_scale():
    # Aligned full-scale samples with every reference sign at -1 and -1.
    samples = [pack_sample(-2048, -2048, -2048, -2048)] * 1023
    phases = [0] * 1023
    positions = reference_positions([0x0FFFFFFF] * 64, 896, 0, 0)
    streams = derotate_window(samples, phases)
    assert tuple(streams[:, 0]) == (-4094, 0, -4094, 0)
    sums = correlate_offsets(streams, *reference_weights(positions))
    assert sums[:, 0].tolist() == [896 * 4094, 0, 896 * 4094, 0]
    assert lane_correlate([tuple(streams[:, n]) for n in range(1023)], positions, 127) \
        == tuple(sums[:, 127])
    for value in sums.flatten().tolist():
        assert fits_signed(value, 24)
    assert 896 * 4096 < 1 << 22

    # Check every phase of a 45 degree rotating full-scale input
    phases, _ = nco_sequence(0x4000_0000, 0, 1023)
    streams = derotate_window(samples, phases)
    sums = correlate_offsets(streams, *reference_weights(positions))
    assert max(abs(value) for value in sums.flatten().tolist()) < 1 << 22


# Power

def test_power_shift_and_saturation():
    full = 896 * 4096
    assert power(full, full, full, full, 0) == 65535
    assert 4 * full * full < 1 << 46
    for shift in range(64):
        assert power(1 << 22, 0, 0, 0, shift) == min((1 << 44) >> shift, 65535)
    assert power(full, full, full, full, 63) == 0

    assert power(255, 0, 0, 0, 0) == 65025
    assert power(256, 0, 0, 0, 0) == 65535
    assert power(256, 0, 0, 0, 1) == 32768
    assert power(-3, 4, 0, 0, 0) == 25


def test_weak_cell_example():
    rng = random.Random(11)
    words = random_reference(rng)
    tracker = Tracker()
    load_reference(tracker, 0, words)
    tracker.write(SPAN, 512)
    tracker.write(CTRL, CTRL_ENABLE | CTRL_LOAD[1])
    samples = reference_window(words, 512, 40, 150)

    tracker.write(PSHIFT, 32)
    tracker.window(samples)
    assert tracker.best() == (10, 40, 0)

    tracker.write(PSHIFT, 24)
    tracker.window(samples)
    power_24 = tracker.best()[0]
    assert abs(power_24 - 2814) < 0.01 * 2814
    assert power_24 == (2 * (512 * 300) ** 2) >> 24


# Map and candidates

def test_map_leak_never_wraps():
    assert map_leak(65535, 65535) == 65535
    assert map_leak(65535, 0) == 61440
    assert map_leak(0, 65535) == 4095
    for old in range(65536):
        assert 0 <= map_leak(old, 65535) <= 65535
        assert map_leak(old, 0) <= old

    # Climb from an empty map to the fixed point below the top
    value = 0
    for _ in range(400):
        following = map_leak(value, 65535)
        assert value <= following <= 65535
        value = following
    assert value == 65520


def test_candidate_order_and_ties():
    entries = [EMPTY_ENTRY] * 4
    for offset, value in enumerate([5, 7, 7, 3, 7, 0, 9, 1]):
        entries = candidate_insert(entries, value, offset, 2)
    assert entries == [(9, 6, 2), (7, 1, 2), (7, 2, 2), (7, 4, 2)]

    entries = [EMPTY_ENTRY] * 4
    for offset in range(10):
        entries = candidate_insert(entries, 0, offset, 0)
    assert entries == [EMPTY_ENTRY] * 4

    entries = candidate_insert([(4, 1, 0), (4, 2, 0), EMPTY_ENTRY, EMPTY_ENTRY], 4, 3, 1)
    assert entries == [(4, 1, 0), (4, 2, 0), (4, 3, 1), EMPTY_ENTRY]


def test_strongest_keeps_first_of_ties():
    best = (0, 0, 0)
    for offset, p in enumerate([0, 3, 8, 8, 2, 8]):
        best = strongest_update(best, p, offset, 5)
    assert best == (8, 2, 5)
    assert strongest_update((0, 0, 0), 0, 9, 9) == (0, 0, 0)


def test_map_and_dump_layout():
    bins = list(range(4096))
    beats = dump_beats(bins)
    assert len(beats) == 1024
    for beat in (0, 1, 31, 32, 511, 512, 1023):
        assert [(beats[beat] >> (16 * lane)) & 0xFFFF for lane in range(4)] \
            == [4 * beat + lane for lane in range(4)]
    for cell in range(2):
        for h in range(16):
            for offset in range(128):
                bank, address, low = map_location(cell, h, offset)
                beat = map_index(cell, h, offset) // 4
                assert dump_location(beat) == (bank, address)
                assert low == 16 * (offset % 4)
    assert map_location(1, 15, 127) == (3, 255, 48)


# Loops and report

def test_sat32_both_ends():
    assert sat32(2**31 - 1) == 2**31 - 1
    assert sat32(2**31) == 2**31 - 1
    assert sat32(-2**31) == -2**31
    assert sat32(-2**31 - 1) == -2**31

    top = loop_update(2**31 - 1, 2**31 - 1, 0x7FFFFFFF, 0, 0x00000000)
    assert top[:2] == (2**31 - 1, 2**31 - 1)
    bottom = loop_update(-2**31, -2**31, 0x80000000, 0, 0x00000000)
    assert bottom[:2] == (-2**31, -2**31)


def test_loop_shifts_and_timing():
    freq, rate, timing = loop_update(0, 0, (-3) & 0xFFFFFFFF, 37, 0x40021402)
    assert (freq, rate, timing) == (-1, -1, -7)

    assert loop_update(0, 0, 0, 0, 0x7F000000)[2] == -127
    assert loop_update(0, 0, 0, 127, 0x00000000)[2] == 127
    assert loop_update(0, 0, 0, 0, 0x7F0F0000)[2] == -1
    assert to_unsigned(-127, 16) == 0xFF81


def test_report_fields():
    lists = [[(100, 5, 3), (90, 6, 3), EMPTY_ENTRY, EMPTY_ENTRY],
             [(70, 127, 15), (1, 0, 0), (1, 1, 0), (1, 2, 0)]]
    beats = pack_report(0x1234, 0xFFFF, 1, True, [False, False], -2, 5, -7,
                        (0xBEEF, 99, 12), lists)
    assert beats == [
        0x5B00_0003_FFFF_1234,
        0x0000_0005_FFFF_FFFE,
        0x0000_0C63_BEEF_FFF9,
        pack_entry(100, 5, 3) | pack_entry(90, 6, 3) << 32,
        0,
        0x0F7F0046 | pack_entry(1, 0, 0) << 32,
        pack_entry(1, 1, 0) | pack_entry(1, 2, 0) << 32,
    ]
    skipped = pack_report(1, 0, 0, False, [True, True], 0, 0, 0, (0, 0, 0), lists)
    assert skipped[0] == 0x5B00_000C_0000_0001
    assert skipped[3:] == [0, 0, 0, 0]


# Register port

def test_register_reset_values():
    tracker = Tracker(lanes=16)
    expected = {ID: 0x53534254, CAPS: 16 | 16 << 8 | 896 << 16, CTRL: 0, STATUS: 0x10,
                MISSED: 0, UPDATES: 0, SPAN: 896, GAP: 0, PSHIFT: 32, LOOP: 0x40021402,
                THRESH: 1, DFE_FREQ: 0, DFE_RATE: 0, DFE_TIMING: 0, BEST: 0, MAP + 4095: 0}
    for address, value in expected.items():
        assert tracker.read(address) == value, hex(address)
    assert Tracker(lanes=64).read(CAPS) & 0xFF == 64


def test_register_writes():
    tracker = Tracker()
    tracker.write(ID, 0)
    tracker.write(STATUS, 0xFF)
    tracker.write(0x00FF, 1)
    assert tracker.read(ID) == 0x53534254
    assert tracker.read(STATUS) == 0x10
    assert tracker.read(0x00FF) == 0

    tracker.write(SPAN, 0xFFFFFFFF)
    tracker.write(GAP, 0xFFFFFFFF)
    tracker.write(LOOP, 0xFFFFFFFF)
    tracker.write(FREQ_HYP + 3, 0xFFFFFFFF)
    tracker.write(REF + 127, 0xFFFFFFFF)
    assert tracker.read(SPAN) == 0x3FF
    assert tracker.read(GAP) == 0x03FF03FF
    assert tracker.read(LOOP) == 0x7F0F1F1F
    assert tracker.read(FREQ_HYP + 3) == 0xFFFFFFFF
    assert tracker.read(REF + 127) == 0x0FFFFFFF

    tracker.write(CTRL, CTRL_LOAD[1])
    assert tracker.fresh(1) and not tracker.fresh(0)
    assert tracker.read(STATUS) == 0x50


def test_missed_saturates():
    tracker = Tracker()
    for _ in range(70000):
        tracker.miss()
    assert tracker.read(MISSED) == 65535


def test_core_reset_keeps_references():
    rng = random.Random(13)
    words = random_reference(rng)
    tracker = Tracker()
    load_reference(tracker, 1, words)
    tracker.write(CTRL, RUN_ALL | CTRL_SERVING | CTRL_LOAD[0])
    tracker.write(THRESH, 0)
    tracker.window(reference_window(words, 896, 9, 1500))
    tracker.miss()
    assert tracker.read(UPDATES) == 1 and tracker.map_bin(1, 0, 9) > 0

    tracker.core_reset()
    assert tracker.read(CTRL) == 0 and tracker.read(MISSED) == 0 and tracker.read(UPDATES) == 0
    assert tracker.read(DFE_TIMING) == 0 and tracker.read(BEST) == 0
    assert not tracker.fresh(0)
    assert all(tracker.read(CAND + index) == 0 for index in range(8))
    assert all(tracker.read(MAP + index) == 0 for index in range(4096))
    assert [tracker.read(REF + 64 + word) for word in range(64)] == words


# Transaction-level runs

def tracking_setup(lanes):
    rng = random.Random(17)
    words = [random_reference(rng), random_reference(rng)]
    tracker = Tracker(lanes=lanes)
    for cell in range(2):
        load_reference(tracker, cell, words[cell])
    freq_hyp = [0x00000000, 0x40000000, 0xC0000000, 0x20000000]
    rate_hyp = [0, 2_000_000, (-2_000_000) & 0xFFFFFFFF, 4_000_000]
    for index in range(4):
        tracker.write(FREQ_HYP + index, freq_hyp[index])
        tracker.write(RATE_HYP + index, rate_hyp[index])
    tracker.write(PSHIFT, 28)
    tracker.write(CTRL, RUN_ALL)

    # Place cell 0 at offset 37 under hypothesis 6 (rate 1, frequency 2)
    phases, _ = nco_sequence(freq_hyp[2], rate_hyp[1], 1023)
    samples = reference_window(words[0], 896, 37, 1000, phases)
    return tracker, samples


def test_end_to_end_names_the_planted_bin():
    tracker, samples = tracking_setup(32)
    result = tracker.window(samples)

    power_best, offset, h = tracker.best()
    assert (offset, h) == (37, 6)
    assert tracker.candidates(0)[0] == (power_best >> 4, 37, 6)
    assert tracker.candidates(0)[1][0] < power_best >> 4
    assert result.update_passes == 128 and result.pass_cycles == 927

    assert result.dfe_valid
    assert result.dfe == ((-(1 << 28)) & 0xFFFFFFFF, (-1024) & 0xFFFFFFFF, (-7) & 0xFFFF)
    assert result.report[0] == 0x5B00_0002_0000_0001
    assert result.report[1] == result.dfe[0] | result.dfe[1] << 32
    assert result.report[2] == result.dfe[2] | power_best << 16 | 37 << 32 | 6 << 40
    assert result.report[3] & 0xFFFFFFFF == tracker.read(CAND)
    assert tracker.read(BEST) == pack_entry(power_best, 37, 6)
    assert tracker.read(DFE_TIMING) == 0xFFFFFFF9
    assert tracker.read(MAP + (6 << 7) + 37) == power_best >> 4
    assert result.dump[(6 << 5) + 9] >> 16 & 0xFFFF == power_best >> 4


def test_lanes_change_no_result():
    results = {}
    for lanes in (16, 32, 64):
        tracker, samples = tracking_setup(lanes)
        first = tracker.window(samples)
        tracker.write(CTRL, RUN_ALL | CTRL_SERVING | CTRL_LOAD[0])
        second = tracker.window(samples)
        results[lanes] = (first.report, first.dump, second.report, second.dump,
                          tracker.map, tracker.lists)
        assert first.update_passes == 2 * 16 * 128 // lanes
        assert second.update_passes == 16 * 128 // lanes
    assert results[16] == results[32] == results[64]


def test_skip_fresh_and_snapshot():
    tracker, samples = tracking_setup(32)
    tracker.window(samples)
    planted = tracker.map_bin(0, 6, 37)

    # Skip cell 0 while its reference is reloaded
    tracker.write(CTRL, RUN_ALL | CTRL_LOAD[0])
    assert tracker.fresh(0) and tracker.read(STATUS) == 0x30
    result = tracker.window(samples)
    assert result.report[0] >> 32 & 0xF == 0b0100
    assert result.report[3:5] == [0, 0] and not result.dfe_valid
    assert tracker.map_bin(0, 6, 37) == planted
    assert tracker.candidates(0) == [(0, 0, 0)] * 4
    assert tracker.best() == (0, 0, 0)
    assert tracker.fresh(0)

    # Run it again from an empty map
    tracker.write(CTRL, RUN_ALL)
    tracker.window(samples)
    assert not tracker.fresh(0)
    assert tracker.map_bin(0, 6, 37) == planted

    # Writes during the window wait for the next one
    during = [("write", SPAN, 8), ("write", PSHIFT, 63), ("miss",),
              ("write", REF, 0x0FFFFFFF), ("miss",)]
    result = tracker.window(samples, during)
    assert tracker.map_bin(0, 6, 37) == map_leak(planted, tracker.best()[0])
    assert result.report[0] >> 16 & 0xFFFF == 2
    assert tracker.read(REF) == 0x0FFFFFFF and tracker.read(SPAN) == 8


def test_load_pulse_during_update_is_cleared():
    tracker, samples = tracking_setup(32)
    tracker.window(samples, [("write", CTRL, RUN_ALL | CTRL_LOAD[0]), ("write", CTRL, RUN_ALL)])
    assert not tracker.fresh(0)

    tracker.window(samples, [("write", CTRL, RUN_ALL | CTRL_LOAD[0])])
    assert tracker.fresh(0)


def test_threshold_gates_loops():
    tracker, samples = tracking_setup(32)
    tracker.write(THRESH, 0xFFFF)
    result = tracker.window(samples)
    assert not result.dfe_valid and result.dfe == (0, 0, 0)
    assert result.report[0] >> 33 & 1 == 0

    tracker.write(CTRL, CTRL_ENABLE | CTRL_TRACK)
    tracker.write(THRESH, 1)
    result = tracker.window(samples)
    assert result.dfe_valid and result.report is None and result.dump is None


if __name__ == "__main__":
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}", flush=True)
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
