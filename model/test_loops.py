# Closed-loop tracking tests

import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.ssb_model import (
    CTRL, CTRL_ENABLE, CTRL_REPORT, CTRL_SERVING, CTRL_TRACK, FREQ_HYP, LOOP, PSHIFT, REF,
    SPAN, Tracker, loop_update, pack_sample, reference_positions, to_signed,
)

SAMPLE_RATE = 7.68e6
WINDOW_SAMPLES = 153_600
FREQ_LSB_HZ = SAMPLE_RATE / 2**40


def loop_word(freq_shift, rate_shift, time_shift, target):
    return freq_shift | rate_shift << 8 | time_shift << 16 | target << 24


def planted_window(words, length, offset, amplitude, count=1023):
    samples = [0] * count
    for j, (sign_i, sign_q, _) in enumerate(reference_positions(words, length, 0, 0)):
        x = amplitude * (1 - 2 * sign_i)
        y = amplitude * (1 - 2 * sign_q)
        samples[offset + j] = pack_sample(x, y, x, y)
    return samples


# Handover on the current power

def test_handover_keeps_new_cell_in_window():
    rng = random.Random(5)
    length = 256
    references = [[rng.getrandbits(28) for _ in range(64)] for _ in range(2)]
    tracker = Tracker(lanes=32)
    for cell in range(2):
        for word, value in enumerate(references[cell]):
            tracker.write(REF + 64 * cell + word, value)
    tracker.write(SPAN, length)
    tracker.write(PSHIFT, 24)
    tracker.write(LOOP, loop_word(2, 20, 2, 64))

    # Settle the target at offset 90 while cell 0 serves
    tracker.write(CTRL, CTRL_ENABLE | CTRL_REPORT)
    for _ in range(20):
        tracker.window(planted_window(references[1], length, 90, 400))
    assert tracker.candidates(1)[0][1] == 90

    # Hand over and steer the DFE by each correction
    tracker.write(CTRL, CTRL_ENABLE | CTRL_REPORT | CTRL_TRACK | CTRL_SERVING)
    offset = 90
    seen = []
    for _ in range(16):
        result = tracker.window(planted_window(references[1], length, offset, 400))
        assert result.dfe_valid
        shift = to_signed(result.dfe[2], 16)
        offset -= shift
        seen.append(offset)
        print(f"handover: peak at offset {offset}, shift {shift}")
        assert 0 <= offset < 128
    assert abs(seen[-1] - 64) <= 3


def test_handover_on_the_map_would_lose_the_cell():
    # Steering on the leaky map's first candidate, the rejected rule, drives the peak out.
    rng = random.Random(5)
    length = 256
    reference = [rng.getrandbits(28) for _ in range(64)]
    tracker = Tracker(lanes=32)
    for word, value in enumerate(reference):
        tracker.write(REF + 64 + word, value)
    tracker.write(SPAN, length)
    tracker.write(PSHIFT, 24)
    tracker.write(CTRL, CTRL_ENABLE | CTRL_REPORT)
    for _ in range(20):
        tracker.window(planted_window(reference, length, 90, 400))
    offset = 90
    word = loop_word(2, 20, 2, 64)
    lost = False
    for _ in range(16):
        tracker.window(planted_window(reference, length, offset, 400))
        steered = tracker.candidates(1)[0][1]
        shift = to_signed(loop_update(0, 0, 0, steered, word)[2], 16)
        offset -= shift
        if not 0 <= offset < 128:
            lost = True
            break
    print(f"map steering: peak at offset {offset}")
    assert lost


# Rate fed forward

def test_rate_step_resolves_real_doppler_rate():
    rate_hz_per_s = 2.6e3
    rate_lsb = rate_hz_per_s / (FREQ_LSB_HZ * SAMPLE_RATE)
    assert 40 < rate_lsb < 60
    moved_hz = round(rate_lsb) * WINDOW_SAMPLES * FREQ_LSB_HZ
    true_hz = rate_hz_per_s * WINDOW_SAMPLES / SAMPLE_RATE
    print(f"rate: {rate_lsb:.1f} LSB, DFE moves {moved_hz:.1f} Hz a window for {true_hz:.1f} Hz")
    assert abs(moved_hz - true_hz) < 0.02 * true_hz


def test_frequency_loop_learns_the_rate():
    spacing = 2**26
    hypotheses = [-3 * spacing // 2, -spacing // 2, spacing // 2, 3 * spacing // 2]
    rate = 49
    true_freq = spacing
    dfe_freq = 0
    dfe_rate = 0
    word = loop_word(1, 20, 2, 64)
    errors = []
    rates = []
    for _ in range(200):
        true_freq += rate * WINDOW_SAMPLES
        dfe_freq = to_signed(dfe_freq + dfe_rate * WINDOW_SAMPLES, 32)
        residual = to_signed(true_freq - dfe_freq, 32)
        chosen = min(range(4), key=lambda f: abs(hypotheses[f] - residual))
        dfe_freq, dfe_rate, _ = loop_update(dfe_freq, dfe_rate, hypotheses[chosen], 64, word)
        dfe_freq = to_signed(dfe_freq, 32)
        dfe_rate = to_signed(dfe_rate, 32)
        errors.append(residual)
        rates.append(dfe_rate)
    mean_rate = sum(rates[-100:]) / 100
    print(f"frequency loop: last residual {errors[-1]}, mean rate {mean_rate:.1f} against {rate}")
    assert max(abs(error) for error in errors[-100:]) <= spacing // 2
    assert abs(mean_rate - rate) <= 8
