import numpy as np

from prstx_model.fixed import pack_iq

# 7-tap triangle at clk_core, nulls at the folding frequencies of the decimation by 4
DECIMATION_FILTER = np.array([1, 2, 3, 4, 3, 2, 1]) / 16.0
FILTER_CENTER = 3

MIN_LATENCY_DIV4 = 1


def downconvert(out_data, out_valid, fcw, lo_start=0):
    # complex baseband at clk_core, the local oscillator is at lo_start (turns x 2^32) on edge 0
    data = np.asarray(out_data, dtype=np.int64)
    valid = np.asarray(out_valid, dtype=np.int64)
    i_part = ((data & 0xFFFF) ^ 0x8000) - 0x8000
    q_part = (((data >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    signal = np.where(valid != 0, (i_part + 1j * q_part) / 32768.0, 0)
    edges = np.arange(len(signal), dtype=np.int64)
    lo_phase = ((lo_start + edges * int(fcw)) & 0xFFFFFFFF) / 2.0 ** 32
    return signal * np.exp(-2j * np.pi * lo_phase)


def analog_path(signal, phase_turns, delay_samples):
    # delay in 265.625 MS/s samples, applied at clk_core by cubic Lagrange interpolation
    delay_core = 4.0 * delay_samples
    whole = int(np.floor(delay_core))
    mu = delay_core - whole
    taps = np.array([-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2,
                     -(mu + 1) * mu * (mu - 2) / 2, (mu + 1) * mu * (mu - 1) / 6])
    padded = np.concatenate([np.zeros(whole + 2, dtype=complex), signal, np.zeros(1, dtype=complex)])
    delayed = np.zeros(len(signal), dtype=complex)
    for index, tap in enumerate(taps):
        start = 3 - index
        delayed += tap * padded[start:start + len(signal)]
    return delayed * np.exp(2j * np.pi * phase_turns)


def quantize(values):
    scaled = np.floor(np.asarray(values) * 32768.0 + 0.5)
    return np.clip(scaled, -32768, 32767).astype(np.int64)


def decimate(signal, count):
    # sample m takes clk_core samples up to 4m + 3
    filtered = np.convolve(signal, DECIMATION_FILTER)[:len(signal)]
    picks = 4 * np.arange(count) + 3
    picks = picks[picks < len(filtered)]
    return filtered[picks]


def receive(out_data, out_valid, analog, cycles, fcw=None, lo_start=0):
    # (div4 cycle, fb word) pairs, sample m is driven in cycle m + latency_div4
    if fcw is None:
        fcw = analog["fcw"]
    latency = int(analog["latency_div4"])
    if latency < MIN_LATENCY_DIV4:
        raise ValueError("latency_div4 below %d" % MIN_LATENCY_DIV4)
    baseband = downconvert(out_data, out_valid, fcw, lo_start)
    received = analog_path(baseband, analog["phase_turns"], analog["delay_samples"])
    decimated = decimate(received, cycles - latency)
    i_part = quantize(decimated.real)
    q_part = quantize(decimated.imag)
    return [(m + latency, pack_iq(int(i), int(q))) for m, (i, q) in enumerate(zip(i_part, q_part))]
