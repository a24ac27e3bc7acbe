import argparse
import pathlib

import numpy as np

from prstx_model import lane

STIM_FORMAT = "{:036x}\n"
EXPECT_FORMAT = "{:09x}\n"


def shifted(values):
    # a port register: value during cycle j + 1 is the pin during cycle j
    return np.concatenate([[0], values[:-1]])


class Plan:
    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.rng = rng
        self.pins = {name: np.zeros(cycles, dtype=np.int64) for name in lane.PIN_NAMES}
        self.pins["rst_n"][:] = 1
        self.runs = []

    def reset(self, start, length, sync_at):
        self.pins["rst_n"][start:start + length] = 0
        self.pins["sync_in"][start + sync_at] = 1

    def div_count(self):
        reset_q = np.concatenate([[1], 1 - self.pins["rst_n"]])
        sync_q = np.concatenate([[0], self.pins["sync_in"]])
        return lane.divider(reset_q, sync_q)

    def update(self, cycle, fcw=None, phase=None, delay=None):
        rng = self.rng
        self.pins["upd_strobe"][cycle] = 1
        self.pins["upd_fcw"][cycle] = int(rng.integers(0, 1 << 32)) if fcw is None else fcw
        self.pins["upd_phase"][cycle] = int(rng.integers(0, 1 << 32)) if phase is None else phase
        self.pins["upd_delay"][cycle] = int(rng.integers(0, 1 << 24)) if delay is None else delay


def random_word(rng):
    if rng.random() < 0.05:
        return int(rng.choice([0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000]))
    return int(rng.integers(0, 1 << 32))


def build(cycles, seed):
    rng = np.random.default_rng(seed)
    plan = Plan(cycles, rng)
    pins = plan.pins

    # reset with the sync of the reset sequence inside it
    plan.reset(0, 24, 12)
    pins["cfg_gain"][:] = 0x8000

    # episodes: idle, optional out-of-phase sync, run, stop
    cursor = 60
    episode = 0
    syncs = []
    resets = []
    while cursor < cycles - 800:
        idle = int(rng.integers(20, 120))
        if episode % 3 == 2:
            sync_cycle = cursor + int(rng.integers(0, 20))
            syncs.append(sync_cycle)
            idle += 40
        if episode == 4:
            resets.append(cursor + 200)
        length = int(rng.integers(20, 90))
        plan.runs.append((cursor + idle, length))
        cursor += idle + 4 * length + 300 + int(rng.integers(0, 50))
        episode += 1

    for sync_cycle in syncs:
        pins["sync_in"][sync_cycle] = 1
    for reset_cycle in resets:
        plan.reset(reset_cycle, 16, 8)
    div_count = plan.div_count()

    for start, length in plan.runs:
        # first capture on a clk_div4 edge at least 8 cycles after run reaches the pin
        lead = 8 + int(rng.integers(0, 8))
        edge = start + lead
        while div_count[edge] != 0:
            edge += 1
        run_start = edge - 1 - lead
        run_end = edge + 4 * length - 4 + int(rng.integers(0, 4))
        gain = int(rng.choice([0x8000, 0xFFFF, 0x4000, int(rng.integers(0, 1 << 16))]))
        pins["cfg_gain"][run_start:run_end + 1] = gain
        pins["cfg_gain"][run_end + 1 + int(rng.integers(0, 8)):] = int(rng.integers(0, 1 << 16))
        pins["run"][run_start:run_end] = 1

        if rng.random() < 0.5:
            plan.update(run_start)
        for k in range(length):
            capture = edge + 4 * k
            valid = 1 if rng.random() < 0.9 else 0
            word = random_word(rng)
            pins["in_valid"][capture - 4:capture] = valid
            pins["in_data"][capture - 4:capture] = word

    # a reset stops the run in progress, as the top's run control is reset too
    for reset_cycle in resets:
        for start, length in plan.runs:
            if start <= reset_cycle < start + 4 * length + 40:
                pins["run"][reset_cycle:start + 4 * length + 40] = 0

    # in_valid low whenever run is low; data may still toggle
    pins["in_valid"][pins["run"] == 0] = 0

    # in-phase syncs during runs restart the accumulators only
    for start, length in plan.runs[1::2]:
        cycle = start + 2 * length
        while div_count[cycle + 1] != 3:
            cycle += 1
        if pins["rst_n"][cycle - 2:cycle + 2].all():
            pins["sync_in"][cycle] = 1

    # updates at random, running or stopped, never closer than 8 cycles
    cycle = 40
    while cycle < cycles - 10:
        cycle += int(rng.integers(8, 300))
        if cycle < cycles - 10 and not pins["upd_strobe"][cycle - 8:cycle + 8].any():
            plan.update(cycle)

    # idle data toggles to show that in_valid low enters as zero
    idle = pins["run"] == 0
    pins["in_data"][idle] = rng.integers(0, 1 << 32, idle.sum(), dtype=np.int64)

    check = plan.div_count()
    if not np.array_equal(check, div_count):
        raise SystemExit("stimulus changed the divider phase")
    return pins


def pack(pins, cycle):
    word = 0
    for name, width in (("rst_n", 1), ("run", 1), ("cfg_gain", 16), ("upd_strobe", 1), ("upd_fcw", 32),
                        ("upd_phase", 32), ("upd_delay", 24), ("sync_in", 1), ("in_valid", 1), ("in_data", 32)):
        word = (word << width) | (int(pins[name][cycle]) & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=lane.HB1_TAPS)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected data bit")
    args = parser.parse_args()
    directory = pathlib.Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)

    pins = build(args.cycles, args.seed)
    result = lane.simulate(pins, taps=args.taps)
    expect = (result["div_count"] << 33) | (result["out_valid"] << 32) | result["out_data"]
    if args.corrupt:
        index = int(np.flatnonzero(result["out_valid"])[len(np.flatnonzero(result["out_valid"])) // 2])
        expect[index] ^= 1 << 7

    with open(directory / "lane_stim.mem", "w") as handle:
        for cycle in range(args.cycles):
            handle.write(STIM_FORMAT.format(pack(pins, cycle)))
    with open(directory / "lane_expect.mem", "w") as handle:
        for cycle in range(args.cycles):
            handle.write(EXPECT_FORMAT.format(int(expect[cycle + 1])))
    # compare from the edge after the first reset's sync has set the dividers
    check_from = int(np.flatnonzero(pins["sync_in"])[0]) + 2
    with open(directory / "lane_meta.mem", "w") as handle:
        handle.write(f"{args.cycles:08x}\n{check_from:08x}\n")
    steps = np.diff(result["div_count"]) & 3
    rephases = int(np.count_nonzero(steps[1:] != 1)) - int(np.count_nonzero(np.diff(pins["rst_n"]) == 1))
    print(f"lane vectors: {args.cycles} cycles, {int(result['out_valid'].sum())} valid outputs, "
          f"{len(np.flatnonzero(np.diff(pins['run']) == 1))} runs, "
          f"{int(np.count_nonzero(np.diff(result['gate_open']) == -1))} gate closings, "
          f"{int(pins['upd_strobe'].sum())} updates, {int(pins['sync_in'].sum())} syncs, "
          f"{rephases} divider holds outside reset")


if __name__ == "__main__":
    main()
