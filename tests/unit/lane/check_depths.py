import sys

import numpy as np

from prstx_model import lane


def steady_pins(cycles, rng):
    pins = {name: np.zeros(cycles, dtype=np.int64) for name in lane.PIN_NAMES}
    pins["rst_n"][:] = 1
    pins["rst_n"][:16] = 0
    pins["sync_in"][8] = 1
    pins["cfg_gain"][:] = 0x8000
    pins["run"][40:] = 1
    pins["in_valid"][64:] = 1
    pins["in_data"][:] = np.repeat(rng.integers(0, 1 << 32, cycles // 4 + 1, dtype=np.int64), 4)[:cycles]
    pins["upd_strobe"][30] = 1
    pins["upd_fcw"][30] = 0x01234567
    pins["upd_phase"][30] = 0x10000000
    pins["upd_delay"][30] = 0x200000
    return pins


def first_change(pins, cycle, field, value):
    # the same update strobe twice, once repeating the old values and once with one field changed
    before = {name: values.copy() for name, values in pins.items()}
    before["upd_strobe"][cycle] = 1
    for name in ("upd_fcw", "upd_phase", "upd_delay"):
        before[name][cycle] = pins[name][30]
    after = {name: values.copy() for name, values in before.items()}
    after[field][cycle] = value
    differs = np.flatnonzero(lane.simulate(before)["out_data"] != lane.simulate(after)["out_data"])
    # the port register samples the pins at edge cycle + 1, the nco and delay registers load at cycle + 2
    return int(differs[0]) - (cycle + 2) if len(differs) else None


latency = 2 * lane.lane_front.FRONT_LATENCY_DIV2 + lane.BACK_LATENCY
print(f"lane latency {latency} published {lane.LANE_LATENCY}")
if latency != lane.LANE_LATENCY:
    print("depth check FAIL")
    sys.exit(1)

rng = np.random.default_rng(3)
pins = steady_pins(1200, rng)
phase_depths = set()
delay_depths = set()
for cycle in range(400, 416):
    phase_depths.add(first_change(pins, cycle, "upd_phase", 0x50000000))
    delay_depths.add(first_change(pins, cycle, "upd_delay", 0x6ABCDE))

# a new delay reaches the first outputs only through the outermost halfband taps, so a
# change shows up to two input samples (eight cycles) after the first output computed from it
VISIBLE = 8
print(f"phase depth {sorted(phase_depths)} expected {lane.PHASE_DEPTH}")
print(f"delay depth {sorted(delay_depths)} expected {lane.DELAY_DEPTH_MIN} to {lane.DELAY_DEPTH_MAX + VISIBLE}")
if (phase_depths != {lane.PHASE_DEPTH} or None in delay_depths or min(delay_depths) < lane.DELAY_DEPTH_MIN
        or max(delay_depths) > lane.DELAY_DEPTH_MAX + VISIBLE or len(delay_depths) < 4):
    print("depth check FAIL")
    sys.exit(1)
print("depth check pass")
