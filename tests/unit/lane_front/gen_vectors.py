import argparse
import pathlib

import numpy as np

from prstx_model import lane_front

FULL_SCALE = 1 << 15


# stimulus

def sample_stream(rng, count):
    i_part = np.zeros(count, dtype=np.int64)
    q_part = np.zeros(count, dtype=np.int64)
    valid = np.zeros(count, dtype=bool)
    start = 0
    while start < count:
        length = min(int(rng.integers(20, 400)), count - start)
        kind = rng.choice(["random", "tone", "extreme", "dc"])
        if kind == "random":
            i_seg = rng.integers(-FULL_SCALE, FULL_SCALE, length)
            q_seg = rng.integers(-FULL_SCALE, FULL_SCALE, length)
        elif kind == "tone":
            amplitude = rng.uniform(0.05, 1.0)
            frequency = rng.uniform(-0.5, 0.5)
            phase = 2.0 * np.pi * frequency * np.arange(length) + rng.uniform(0.0, 2.0 * np.pi)
            i_seg = np.round(amplitude * np.cos(phase) * FULL_SCALE)
            q_seg = np.round(amplitude * np.sin(phase) * FULL_SCALE)
        elif kind == "extreme":
            i_seg = rng.choice([-FULL_SCALE, FULL_SCALE - 1], length)
            q_seg = rng.choice([-FULL_SCALE, FULL_SCALE - 1], length)
        else:
            i_seg = np.full(length, rng.integers(-FULL_SCALE, FULL_SCALE))
            q_seg = np.full(length, rng.integers(-FULL_SCALE, FULL_SCALE))
        i_part[start:start + length] = np.clip(i_seg, -FULL_SCALE, FULL_SCALE - 1)
        q_part[start:start + length] = np.clip(q_seg, -FULL_SCALE, FULL_SCALE - 1)
        density = rng.choice([1.0, 1.0, 0.95, 0.6, 0.1])
        valid[start:start + length] = rng.random(length) < density
        start += length
    words = ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)
    return words, valid


def delay_stream(rng, count):
    special = [0, (1 << 24) - 1, 7 << 21, (1 << 21) - 1, 1 << 20, (3 << 21) | 0x1F, 0x20]
    delay = np.zeros(count, dtype=np.int64)
    start = 0
    while start < count:
        length = min(int(rng.choice([1, 2, 5, 50, 300])), count - start)
        if rng.random() < 0.2:
            value = int(rng.choice(special))
        else:
            value = int(rng.integers(0, 1 << 24))
        delay[start:start + length] = value
        start += length
    return delay


def reset_rows(rng, count):
    reset = np.zeros(count, dtype=bool)
    reset[:4] = True
    middle = int(rng.integers(count // 3, 2 * count // 3))
    reset[middle:middle + int(rng.integers(1, 6))] = True
    return reset


def expected(reset, latency, compute, width):
    # each reset run starts a segment from a zero state; outputs stay zero until its first input has passed
    count = len(reset)
    out = np.zeros((count, width), dtype=np.int64)
    results = {}
    last_reset = None
    for row in range(1, count):
        if reset[row - 1]:
            last_reset = row - 1
        if last_reset is None or row - latency <= last_reset:
            continue
        start = last_reset + 1
        if start not in results:
            end = next((index for index in range(start, count) if reset[index]), count)
            results[start] = compute(start, end)
        out[row] = [column[row - latency - start] for column in results[start]]
    return out


def write_mem(path, rows, digits):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(f"{int(row):0{digits}x}\n")


def write_meta(folder, count):
    with open(folder / "meta.mem", "w") as handle:
        handle.write(f"{count:08x}\n")


# units

def farrow_vectors(folder, rng, count):
    words, valid = sample_stream(rng, count)
    delay = delay_stream(rng, count)
    reset = reset_rows(rng, count)
    words = np.where(reset, rng.integers(0, 1 << 32, count), words)

    def compute(start, end):
        data, data_valid = lane_front.farrow(words[start:end], valid[start:end], delay[start:end])
        return [data_valid.astype(np.int64), data]

    out = expected(reset, lane_front.FARROW_LATENCY, compute, 2)
    stim = (reset.astype(np.int64) << 57) | (valid.astype(np.int64) << 56) | (delay << 32) | words
    write_mem(folder / "stim.mem", stim, 15)
    write_mem(folder / "expect.mem", (out[:, 0] << 32) | out[:, 1], 9)
    write_meta(folder, count)


def halfband_vectors(folder, rng, count, function, latency):
    words, valid = sample_stream(rng, count)
    reset = reset_rows(rng, count)
    words = np.where(reset, rng.integers(0, 1 << 32, count), words)

    def compute(start, end):
        even, odd, pair_valid = function(words[start:end], valid[start:end])
        return [pair_valid.astype(np.int64), odd, even]

    out = expected(reset, latency, compute, 3)
    stim = (reset.astype(np.int64) << 33) | (valid.astype(np.int64) << 32) | words
    write_mem(folder / "stim.mem", stim, 9)
    rows = [(int(v) << 64) | (int(o) << 32) | int(e) for v, o, e in out]
    write_mem(folder / "expect.mem", rows, 17)
    write_meta(folder, count)


def handoff1_vectors(folder, rng, count):
    # one row per clk_div4 cycle: the pair launched at its first clk_core edge and the reset register's value after
    # each of its four clk_core edges
    even = rng.integers(0, 1 << 32, count)
    odd = rng.integers(0, 1 << 32, count)
    valid = rng.random(count) < 0.7
    reset_core = np.zeros(4 * count, dtype=bool)
    reset_core[:8] = True
    for release in range(8):
        start = int(rng.integers(16, 4 * count - 32))
        length = int(rng.integers(1, 9))
        length += (release - start - length) % 4
        reset_core[start:start + length] = True

    data, data_valid = lane_front.handoff1(even, odd, valid)
    latency = lane_front.HANDOFF1_LATENCY
    out = np.zeros((2 * count, 2), dtype=np.int64)
    out_late = np.zeros((2 * count, 2), dtype=np.int64)
    for cycle in range(1, 2 * count):
        edge = 2 * cycle
        value = [int(data_valid[cycle - latency]), int(data[cycle - latency])]

        # the same value, from the divider phase that the capturing edge sees
        row = (edge - 1) // 4
        div_count = (edge - 1) % 4
        direct = (odd if div_count == 3 else even)[row] if valid[row] else 0
        assert div_count in (1, 3) and direct == value[1] and valid[row] == value[0]

        # divided clocks that rise after the clk_core registers see the reset of the next clk_core cycle
        if not reset_core[edge - 1]:
            out[cycle] = value
        if not reset_core[edge]:
            out_late[cycle] = value

    resets = np.zeros(count, dtype=np.int64)
    for phase in range(4):
        resets |= reset_core[phase::4].astype(np.int64) << phase
    stim = [(int(r) << 65) | (int(v) << 64) | (int(o) << 32) | int(e) for r, v, o, e in zip(resets, valid, odd, even)]
    write_mem(folder / "stim.mem", stim, 18)
    write_mem(folder / "expect.mem", (out[:, 0] << 32) | out[:, 1], 9)
    write_mem(folder / "expect_late.mem", (out_late[:, 0] << 32) | out_late[:, 1], 9)
    write_meta(folder, count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()
    root = pathlib.Path(args.out)
    rng = np.random.default_rng(args.seed)

    folder = root / "farrow"
    folder.mkdir(parents=True, exist_ok=True)
    farrow_vectors(folder, rng, args.cycles)

    for taps in lane_front.HB1_TAPS:
        folder = root / f"hb1_{taps}"
        folder.mkdir(parents=True, exist_ok=True)
        halfband_vectors(folder, rng, args.cycles, lambda w, v, t=taps: lane_front.hb1(w, v, t), lane_front.HB1_LATENCY)

    folder = root / "hb2"
    folder.mkdir(parents=True, exist_ok=True)
    halfband_vectors(folder, rng, 2 * args.cycles, lane_front.hb2, lane_front.HB2_LATENCY)

    folder = root / "handoff1"
    folder.mkdir(parents=True, exist_ok=True)
    handoff1_vectors(folder, rng, args.cycles)


if __name__ == "__main__":
    main()
