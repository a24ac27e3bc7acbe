import numpy as np

from prstx_model import fixed

SAMPLE_BITS = 16

DELAY_INTEGER_BITS = 3
DELAY_FRACTION_BITS = 21
MU_BITS = 16
MU6_BITS = 19
MU6_SCALE = 21845
MU6_SCALE_BITS = 14
FARROW_HISTORY = 2 ** DELAY_INTEGER_BITS + 3

HB1_TAPS = (15, 19, 23, 27, 31)
HB1_DEFAULT_TAPS = 31
HB2_TAPS = 11
COEFFICIENT_BITS = 17
PASSBAND = 0.2

FARROW_LATENCY = 5
HB1_LATENCY = 2
HANDOFF1_LATENCY = 1
HB2_LATENCY = 2

# cubic lagrange times six, rows are powers of mu, columns the taps s0 (newest) to s3
FARROW_MATRIX = (
    (0, 6, 0, 0),
    (-2, -3, 6, -1),
    (3, -6, 3, 0),
    (-1, 3, -3, 1),
)


# helpers

def _saturate(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def _split(words, valid):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    valid = np.asarray(valid, dtype=bool)
    words = np.where(valid, words, 0)
    i_part = words & 0xFFFF
    q_part = (words >> 16) & 0xFFFF
    i_part = np.where(i_part >= 0x8000, i_part - 0x10000, i_part)
    q_part = np.where(q_part >= 0x8000, q_part - 0x10000, q_part)
    return i_part, q_part, valid


def _join(i_part, q_part):
    return ((np.asarray(q_part, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(i_part, dtype=np.int64) & 0xFFFF)


def _history(x, depth):
    return np.concatenate([np.zeros(depth, dtype=np.int64), x])


# farrow

def farrow_channel(x, delay):
    x = np.asarray(x, dtype=np.int64)
    delay = np.asarray(delay, dtype=np.int64)
    count = len(x)
    integer = delay >> DELAY_FRACTION_BITS
    mu = (delay >> (DELAY_FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1)
    mu6 = fixed.round_shift(mu * MU6_SCALE, MU6_SCALE_BITS)

    padded = _history(x, FARROW_HISTORY)
    newest = np.arange(count) + FARROW_HISTORY - integer
    taps = [padded[newest - j] for j in range(4)]
    w = [sum(row[j] * taps[j] for j in range(4)) for row in FARROW_MATRIX]

    a2 = w[2] + fixed.round_shift(mu * w[3], MU_BITS)
    a1 = w[1] + fixed.round_shift(mu * a2, MU_BITS)
    y = w[0] // 6 + fixed.round_shift(mu6 * a1, MU6_BITS)
    return _saturate(y, SAMPLE_BITS)


def farrow(words, valid, delay):
    i_part, q_part, valid = _split(words, valid)
    out = _join(farrow_channel(i_part, delay), farrow_channel(q_part, delay))
    return out, valid.copy()


def farrow_reference(x, delay_samples):
    # unquantized cubic lagrange at 1 + delay samples, for noise figures
    x = np.asarray(x, dtype=complex)
    delay_samples = np.broadcast_to(np.asarray(delay_samples, dtype=float), x.shape)
    integer = np.floor(delay_samples).astype(np.int64)
    mu = delay_samples - integer
    padded = np.concatenate([np.zeros(FARROW_HISTORY, dtype=complex), x])
    newest = np.arange(len(x)) + FARROW_HISTORY - integer
    y = np.zeros(len(x), dtype=complex)
    for power, row in enumerate(FARROW_MATRIX):
        y += mu ** power * sum(row[j] * padded[newest - j] for j in range(4)) / 6.0
    return y


# halfband design

def halfband_design(taps, passband):
    # least squares half-sample interpolator for the fir phase, passband in input sample rate units
    half = (taps + 1) // 4
    grid = np.linspace(0.0, 2.0 * np.pi * passband, 4000)
    offsets = half - 0.5 - np.arange(half)
    basis = 2.0 * np.cos(np.outer(grid, offsets))
    coefficients, *_ = np.linalg.lstsq(basis, np.ones(len(grid)), rcond=None)
    return coefficients


def halfband_quantize(coefficients):
    # the tap next to the centre takes the rounding residue, so the fir phase has unit gain at dc
    quantized = np.round(np.asarray(coefficients) * 2 ** COEFFICIENT_BITS).astype(np.int64)
    quantized[-1] += (1 << (COEFFICIENT_BITS - 1)) - quantized.sum()
    return [int(value) for value in quantized]


def halfband_rejection_db(coefficients, passband, scale=1.0):
    coefficients = np.asarray(coefficients, dtype=float) / scale
    half = len(coefficients)
    grid = np.linspace(0.0, 2.0 * np.pi * passband, 20000)
    offsets = half - 0.5 - np.arange(half)
    response = 2.0 * np.cos(np.outer(grid, offsets)) @ coefficients
    return float(-20.0 * np.log10(np.max(np.abs(response - 1.0)) / 2.0))


HB1_FLOAT = {taps: halfband_design(taps, PASSBAND) for taps in HB1_TAPS}
HB1_COEFFICIENTS = {taps: halfband_quantize(HB1_FLOAT[taps]) for taps in HB1_TAPS}
HB2_FLOAT = halfband_design(HB2_TAPS, PASSBAND / 2)
HB2_COEFFICIENTS = halfband_quantize(HB2_FLOAT)


# halfband filters

def halfband_channel(x, coefficients):
    x = np.asarray(x, dtype=np.int64)
    half = len(coefficients)
    count = len(x)
    padded = _history(x, 2 * half)
    newest = np.arange(count) + 2 * half
    even = padded[newest - half]
    total = np.zeros(count, dtype=np.int64)
    for index, coefficient in enumerate(coefficients):
        folded = padded[newest - index] + padded[newest - (2 * half - 1 - index)]
        total += coefficient * folded
    odd = _saturate(fixed.round_shift(total, COEFFICIENT_BITS), SAMPLE_BITS)
    return even, odd


def _halfband(words, valid, coefficients):
    i_part, q_part, valid = _split(words, valid)
    i_even, i_odd = halfband_channel(i_part, coefficients)
    q_even, q_odd = halfband_channel(q_part, coefficients)
    return _join(i_even, q_even), _join(i_odd, q_odd), valid.copy()


def hb1(words, valid, taps=HB1_DEFAULT_TAPS):
    if taps not in HB1_COEFFICIENTS:
        raise ValueError(f"hb1 taps must be one of {HB1_TAPS}")
    return _halfband(words, valid, HB1_COEFFICIENTS[taps])


def hb2(words, valid):
    return _halfband(words, valid, HB2_COEFFICIENTS)


def halfband_reference(x, coefficients):
    x = np.asarray(x, dtype=complex)
    half = len(coefficients)
    padded = np.concatenate([np.zeros(2 * half, dtype=complex), x])
    newest = np.arange(len(x)) + 2 * half
    even = padded[newest - half]
    odd = np.zeros(len(x), dtype=complex)
    for index, coefficient in enumerate(coefficients):
        odd += coefficient * (padded[newest - index] + padded[newest - (2 * half - 1 - index)])
    return even, odd


# handoff and chain

def handoff1(even, odd, valid):
    valid = np.asarray(valid, dtype=bool)
    even = np.where(valid, np.asarray(even, dtype=np.int64), 0)
    odd = np.where(valid, np.asarray(odd, dtype=np.int64), 0)
    return interleave(even, odd), np.repeat(valid, 2)


def interleave(even, odd):
    out = np.empty(2 * len(even), dtype=np.result_type(even, odd))
    out[0::2] = even
    out[1::2] = odd
    return out


def front(words, valid, delay, taps=HB1_DEFAULT_TAPS):
    # pair m is on the hb2 outputs in clk_div2 cycle m + FRONT_LATENCY_DIV2, where clk_div2 cycle 0 is the first
    # half of the clk_div4 cycle in which sample 0 is on the farrow input
    samples, sample_valid = farrow(words, valid, delay)
    even, odd, pair_valid = hb1(samples, sample_valid, taps)
    samples, sample_valid = handoff1(even, odd, pair_valid)
    return hb2(samples, sample_valid)


FRONT_LATENCY_DIV2 = 2 * (FARROW_LATENCY + HB1_LATENCY) + HANDOFF1_LATENCY + HB2_LATENCY


# noise figures

def _tone(count, frequency, backoff_db, rng):
    amplitude = 10.0 ** (-backoff_db / 20.0)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    tone = amplitude * np.exp(1j * (2.0 * np.pi * frequency * np.arange(count) + phase))
    i_part = np.round(tone.real * 2 ** 15).astype(np.int64)
    q_part = np.round(tone.imag * 2 ** 15).astype(np.int64)
    return i_part, q_part


def _ratio_db(signal, error):
    return float(10.0 * np.log10(np.mean(np.abs(signal) ** 2) / np.mean(np.abs(error) ** 2)))


def noise_figures(count=1 << 15, backoff_db=13.0, taps=HB1_DEFAULT_TAPS, frequencies=(0.0371, 0.1123, 0.1877),
                  seed=1):
    # signal to quantization noise of each unit against its unquantized reference, worst over the tones
    rng = np.random.default_rng(seed)
    skip = 64
    figures = {"farrow": [], "hb1": [], "hb2": [], "front": []}
    for frequency in frequencies:
        i_part, q_part = _tone(count, frequency, backoff_db, rng)
        words = _join(i_part, q_part)
        valid = np.ones(count, dtype=bool)
        delay = int(rng.integers(0, 1 << 24))
        exact = (i_part + 1j * q_part) / 2 ** 15

        def complex_of(stream):
            i_out, q_out, _ = _split(stream, np.ones(len(stream), dtype=bool))
            return (i_out + 1j * q_out) / 2 ** 15

        samples, _ = farrow(words, valid, np.full(count, delay))
        reference = farrow_reference(exact, delay / 2 ** DELAY_FRACTION_BITS)
        figures["farrow"].append(_ratio_db(reference[skip:], complex_of(samples)[skip:] - reference[skip:]))

        even, odd, _ = hb1(words, valid, taps)
        reference_even, reference_odd = halfband_reference(exact, HB1_FLOAT[taps])
        fixed_pairs = interleave(complex_of(even), complex_of(odd))
        reference_pairs = interleave(reference_even, reference_odd)
        figures["hb1"].append(_ratio_db(reference_pairs[skip:], fixed_pairs[skip:] - reference_pairs[skip:]))

        half_rate_i, half_rate_q = _tone(count, frequency / 2, backoff_db, rng)
        half_rate = _join(half_rate_i, half_rate_q)
        even, odd, _ = hb2(half_rate, valid)
        reference_even, reference_odd = halfband_reference((half_rate_i + 1j * half_rate_q) / 2 ** 15, HB2_FLOAT)
        fixed_pairs = interleave(complex_of(even), complex_of(odd))
        reference_pairs = interleave(reference_even, reference_odd)
        figures["hb2"].append(_ratio_db(reference_pairs[skip:], fixed_pairs[skip:] - reference_pairs[skip:]))

        even, odd, _ = front(words, valid, np.full(count, delay), taps)
        stage = farrow_reference(exact, delay / 2 ** DELAY_FRACTION_BITS)
        stage = interleave(*halfband_reference(stage, HB1_FLOAT[taps]))
        stage = interleave(*halfband_reference(stage, HB2_FLOAT))
        fixed_pairs = interleave(complex_of(even), complex_of(odd))
        figures["front"].append(_ratio_db(stage[4 * skip:], fixed_pairs[4 * skip:] - stage[4 * skip:]))
    return {name: min(values) for name, values in figures.items()}


def coefficient_table():
    lines = []
    for taps in HB1_TAPS:
        rejection = halfband_rejection_db(HB1_COEFFICIENTS[taps], PASSBAND, 2 ** COEFFICIENT_BITS)
        lines.append(f"hb1 {taps} taps, image rejection {rejection:.1f} dB: {HB1_COEFFICIENTS[taps]}")
    rejection = halfband_rejection_db(HB2_COEFFICIENTS, PASSBAND / 2, 2 ** COEFFICIENT_BITS)
    lines.append(f"hb2 {HB2_TAPS} taps, image rejection {rejection:.1f} dB: {HB2_COEFFICIENTS}")
    return lines


if __name__ == "__main__":
    for line in coefficient_table():
        print(line)
    for taps in HB1_TAPS:
        figures = noise_figures(taps=taps)
        print(f"noise, hb1 at {taps} taps: " + ", ".join(f"{name} {value:.1f} dB" for name, value in figures.items()))
