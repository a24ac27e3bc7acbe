import argparse
import pathlib

import numpy as np

from prstx_model import lane_back


def write(directory, name, stim, expect, stim_digits, expect_digits):
    with open(directory / f"{name}_stim.mem", "w") as handle:
        for value in stim:
            handle.write(f"{int(value):0{stim_digits}x}\n")
    with open(directory / f"{name}_expect.mem", "w") as handle:
        for value in expect:
            handle.write(f"{int(value):0{expect_digits}x}\n")
    with open(directory / f"{name}_meta.mem", "w") as handle:
        handle.write(f"{len(stim):08x}\n")


def pipe(values, reset, depth):
    # contents of the last register of a cleared pipeline during each cycle
    values = list(values)
    stages = [0] * depth
    out = []
    for value, clear in zip(values, reset):
        out.append(stages[-1])
        stages = [0] * depth if clear else [value] + stages[:-1]
    out.append(stages[-1])
    return out


# nco

def nco_vectors(rng, cycles):
    reset = np.zeros(cycles, dtype=np.int64)
    restart = np.zeros(cycles, dtype=np.int64)
    load = np.zeros(cycles, dtype=np.int64)
    fcw = rng.integers(0, 1 << 32, cycles, dtype=np.int64)
    offset = rng.integers(0, 1 << 32, cycles, dtype=np.int64)
    reset[:3] = 1
    load[rng.random(cycles) < 0.05] = 1
    restart[rng.random(cycles) < 0.01] = 1
    reset[rng.random(cycles) < 0.002] = 1

    # accumulator run up to 0x7FFFFF00, then a +90 degree offset across the sign change
    base = 200
    load[base] = 1
    fcw[base] = 0x7FFFFF00
    offset[base] = 0
    load[base + 1:base + 40] = 0
    restart[base:base + 40] = 0
    reset[base:base + 40] = 0
    restart[base - 1] = 1
    load[base + 1] = 1
    fcw[base + 1] = 0x00000010
    offset[base + 1] = 0x40000000

    # offset drifting through 180 degrees in small steps
    base = 400
    restart[base:base + 200] = 0
    reset[base:base + 200] = 0
    load[base:base + 200] = 0
    for step in range(40):
        load[base + 5 * step] = 1
        fcw[base + 5 * step] = 0x00012345
        offset[base + 5 * step] = (0x7F000000 + step * 0x00080000) & 0xFFFFFFFF

    nco = lane_back.Nco()
    stim = []
    expect = []
    for j in range(cycles):
        stim.append((int(reset[j]) << 66) | (int(restart[j]) << 65) | (int(load[j]) << 64)
                    | (int(fcw[j]) << 32) | int(offset[j]))
        expect.append(nco.step(reset[j], load[j], int(fcw[j]), int(offset[j]), restart[j]))
    return stim, expect


# cordic

def random_words(rng, cycles):
    words = rng.integers(0, 1 << 32, cycles, dtype=np.int64)
    corners = np.array([0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000, 0x00008000, 0x80000000],
                       dtype=np.int64)
    pick = rng.random(cycles) < 0.1
    words[pick] = rng.choice(corners, pick.sum())
    return words


def cordic_vectors(rng, cycles):
    reset = np.zeros(cycles, dtype=np.int64)
    reset[:3] = 1
    reset[rng.random(cycles) < 0.002] = 1
    valid = (rng.random(cycles) < 0.8).astype(np.int64)
    words = random_words(rng, cycles)
    phase = rng.integers(0, 1 << 16, cycles, dtype=np.int64)
    phase[rng.random(cycles) < 0.1] = rng.choice([0, 0x4000, 0x8000, 0xC000, 0x3FFF, 0xFFFF], 1)[0]

    i_value = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q_value = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    x, y = lane_back.cordic(i_value, q_value, phase)
    mask = (1 << lane_back.CORDIC_WIDTH) - 1
    results = [(int(v) << 42) | ((int(a) & mask) << 21) | (int(b) & mask) for v, a, b in zip(valid, y, x)]
    expect = pipe(results, reset, lane_back.CORDIC_LATENCY)[1:]
    stim = [(int(r) << 49) | (int(v) << 48) | (int(p) << 32) | int(w)
            for r, v, p, w in zip(reset, valid, phase, words)]
    return stim, expect


# gain

def gain_vectors(rng, cycles):
    reset = np.zeros(cycles, dtype=np.int64)
    reset[:3] = 1
    load = np.zeros(cycles, dtype=np.int64)
    cfg_gain = np.zeros(cycles, dtype=np.int64)
    value = 0x8000
    for j in range(cycles):
        if rng.random() < 0.01:
            value = int(rng.choice([0, 1, 0x8000, 0xFFFF, int(rng.integers(0, 1 << 16))]))
        cfg_gain[j] = value
        load[j] = 1 if rng.random() < 0.5 else 0
    limit = 1 << (lane_back.CORDIC_WIDTH - 1)
    x = rng.integers(-limit, limit, cycles, dtype=np.int64)
    y = rng.integers(-limit, limit, cycles, dtype=np.int64)
    valid = (rng.random(cycles) < 0.8).astype(np.int64)

    hold = pipe_hold(cfg_gain, load, reset)
    product = pipe(hold, reset, 1)
    effective = [lane_back.effective_gain(value) for value in pipe(product, reset, 1)]

    outputs = []
    for j in range(cycles):
        geff = effective[j]
        i_out = int(lane_back.gain(x[j], geff)) & 0xFFFF
        q_out = int(lane_back.gain(y[j], geff)) & 0xFFFF
        outputs.append((int(valid[j]) << 32) | ((q_out << 16 | i_out) if valid[j] else 0))
    expect = pipe(outputs, reset, lane_back.GAIN_LATENCY)[1:]
    mask = (1 << lane_back.CORDIC_WIDTH) - 1
    stim = [(int(r) << 61) | (int(l) << 60) | (int(g) << 44) | (int(v) << 42) | ((int(b) & mask) << 21)
            | (int(a) & mask) for r, l, g, v, a, b in zip(reset, load, cfg_gain, valid, x, y)]
    return stim, expect


def pipe_hold(values, load, reset):
    # gain hold register during each cycle
    out = []
    held = 0
    for value, enable, clear in zip(values, load, reset):
        out.append(held)
        if clear:
            held = 0
        elif enable:
            held = int(value)
    out.append(held)
    return out


# handoff2

def handoff2_vectors(rng, cycles):
    pairs = cycles // 2 + 2
    even = random_words(rng, pairs)
    odd = random_words(rng, pairs)
    valid = (rng.random(pairs) < 0.8).astype(np.int64)
    stream, stream_valid = lane_back.handoff2(even, odd, valid)

    # the bench's own divider, div_count 0 in the cycle after each clk_div4 edge
    start = int(rng.integers(0, 4))
    div_count = [(start + j) & 3 for j in range(cycles)]
    reset = [1 if j < 3 else 0 for j in range(cycles)]
    stim = []
    expect = []
    pair = -1
    first = None
    for j in range(cycles):
        if j >= 3 and div_count[j] % 2 == 0:
            pair += 1
            if first is None:
                first = j
        if pair >= 0:
            word = (int(valid[pair]) << 64) | (int(even[pair]) << 32) | int(odd[pair])
        else:
            word = 0
        stim.append((reset[j] << 67) | (div_count[j] << 65) | word)
    for j in range(cycles):
        index = j - first if first is not None else -1
        if index >= 0:
            expect.append((int(stream_valid[index]) << 32) | int(stream[index]))
        else:
            expect.append(0)
    return stim, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default="", help="flip one expected bit of this unit")
    args = parser.parse_args()
    directory = pathlib.Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    units = {
        "nco": (nco_vectors, 17, 4),
        "cordic": (cordic_vectors, 13, 11),
        "gain": (gain_vectors, 16, 9),
        "handoff2": (handoff2_vectors, 17, 9),
    }
    for name, (generator, stim_digits, expect_digits) in units.items():
        stim, expect = generator(rng, args.cycles)
        if name == args.corrupt:
            expect[len(expect) // 2] ^= 1
        write(directory, name, stim, expect, stim_digits, expect_digits)


if __name__ == "__main__":
    main()
