import sys

import numpy as np

from prstx_model import lane_back
from prstx_model import lane_front

LIMIT_DB = 50.0
BACKOFF_DB = 13.0
SAMPLES = 1 << 14
SKIP = 256


def lane_noise(frequency, fcw, offset, delay, rng):
    amplitude = 10.0 ** (-BACKOFF_DB / 20.0)
    start = rng.uniform(0.0, 2.0 * np.pi)
    tone = amplitude * np.exp(1j * (2.0 * np.pi * frequency * np.arange(SAMPLES) + start))
    i_in = np.round(tone.real * 2 ** 15).astype(np.int64)
    q_in = np.round(tone.imag * 2 ** 15).astype(np.int64)
    words = (q_in & 0xFFFF) << 16 | (i_in & 0xFFFF)
    valid = np.ones(SAMPLES, dtype=np.int64)
    exact = (i_in + 1j * q_in) / 2 ** 15

    # fixed-point lane
    even, odd, pair_valid = lane_front.front(words, valid, np.full(SAMPLES, delay))
    stream, _ = lane_back.handoff2(even, odd, pair_valid)
    accumulator = (offset + fcw * np.arange(1, len(stream) + 1, dtype=np.int64)) & 0xFFFFFFFF
    phases = accumulator >> (32 - lane_back.PHASE_BITS)
    out = lane_back.rotate_and_scale(stream, phases, lane_back.effective_gain(0x8000))
    i_out = ((out & 0xFFFF) ^ 0x8000) - 0x8000
    q_out = (((out >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    fixed_lane = (i_out + 1j * q_out) / 2 ** 15

    # floating-point lane of the same structure
    stage = lane_front.farrow_reference(exact, delay / 2 ** lane_front.DELAY_FRACTION_BITS)
    stage = lane_front.interleave(*lane_front.halfband_reference(stage, lane_front.HB1_FLOAT[lane_front.HB1_DEFAULT_TAPS]))
    stage = lane_front.interleave(*lane_front.halfband_reference(stage, lane_front.HB2_FLOAT))
    float_lane = stage * np.exp(2j * np.pi * accumulator / 2.0 ** 32)

    signal = float_lane[4 * SKIP:]
    error = fixed_lane[4 * SKIP:] - signal
    return float(10.0 * np.log10(np.mean(np.abs(signal) ** 2) / np.mean(np.abs(error) ** 2)))


def main():
    rng = np.random.default_rng(11)
    figures = []
    for frequency in (0.0371, 0.1123, 0.1877):
        for carrier_hz in (-400e6, 93.75e6, 255e6):
            fcw = int(round(carrier_hz / 1.0625e9 * 2 ** 32)) & 0xFFFFFFFF
            offset = int(rng.integers(0, 1 << 32))
            delay = int(rng.integers(0, 1 << 24))
            figures.append(lane_noise(frequency, fcw, offset, delay, rng))
    worst = min(figures)
    print(f"noise_db_below_carrier {worst:.1f}")
    return 0 if worst >= LIMIT_DB else 1


if __name__ == "__main__":
    sys.exit(main())
