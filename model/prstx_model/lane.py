import numpy as np

from prstx_model import lane_back
from prstx_model import lane_front

HB1_TAPS = lane_front.HB1_DEFAULT_TAPS

BACK_LATENCY = lane_back.HANDOFF2_LATENCY + lane_back.CORDIC_LATENCY + lane_back.GAIN_LATENCY

# published figures, held against the unit latencies by the lane depth check
LANE_LATENCY = 54

# clk_core edges from the load of the offset register to the first out_data launch it changes
PHASE_DEPTH = 20

# edges from the load of the delay register to the first out_data launch computed from a farrow
# output that used it. That sample is captured 0 to 3 edges before the load, and its fourth
# output, which the filters reach first, leaves 3 edges after its first.
DELAY_DEPTH_MIN = LANE_LATENCY
DELAY_DEPTH_MAX = DELAY_DEPTH_MIN + 3

# clk_core cycles that the root gates stay open after run falls at the port register
FLUSH_CYCLES = 255

# cycles from the first cycle of run at the port register to the gain hold's load for the run's first sample
GAIN_START_DEPTH = 50

# divider count on the edge after the sync port register is high. The sync has passed four
# clk_core registers since the top captured it, and 4 mod 4 is 0.
SYNC_PRESET = 0

PIN_NAMES = ("rst_n", "run", "cfg_gain", "upd_strobe", "upd_fcw", "upd_phase", "upd_delay", "sync_in",
             "in_valid", "in_data")


def divider(reset_q, sync_q):
    # div_count during each cycle. Outside reset the count waits for the target phase that a sync
    # sets, so a re-phase only lengthens a divided cycle.
    count = len(reset_q)
    div_count = np.zeros(count, dtype=np.int64)
    target = 0
    value = 0
    for j in range(count - 1):
        target = SYNC_PRESET if sync_q[j] else (target + 1) & 3
        if reset_q[j] and sync_q[j]:
            value = SYNC_PRESET
        elif (value + 1) & 3 == target:
            value = (value + 1) & 3
        div_count[j + 1] = value
    return div_count


def _registers(pins):
    # ungated registers, index j is the value during cycle j, launched by edge j
    count = len(pins["rst_n"]) + 1
    names = ("reset", "run", "cfg_gain", "upd_strobe", "upd_fcw", "upd_phase", "upd_delay", "sync", "delay",
             "phase", "gain_hold", "gain_product", "gain_effective", "gate_open")
    state = {name: np.zeros(count, dtype=np.int64) for name in names}
    state["reset"][0] = 1
    nco = lane_back.Nco()
    flush = 0
    gains_waiting = []
    for j in range(count - 1):
        reset = state["reset"][j]
        state["reset"][j + 1] = 0 if pins["rst_n"][j] else 1
        if reset:
            for name in ("run", "cfg_gain", "upd_strobe", "upd_fcw", "upd_phase", "upd_delay"):
                state[name][j + 1] = 0
        else:
            state["run"][j + 1] = pins["run"][j]
            state["cfg_gain"][j + 1] = pins["cfg_gain"][j]
            state["upd_strobe"][j + 1] = pins["upd_strobe"][j]
            state["upd_fcw"][j + 1] = pins["upd_fcw"][j]
            state["upd_phase"][j + 1] = pins["upd_phase"][j]
            state["upd_delay"][j + 1] = pins["upd_delay"][j]
        state["sync"][j + 1] = pins["sync_in"][j]

        if reset:
            state["delay"][j + 1] = 0
        elif state["upd_strobe"][j]:
            state["delay"][j + 1] = state["upd_delay"][j]
        else:
            state["delay"][j + 1] = state["delay"][j]

        state["phase"][j + 1] = nco.step(reset, state["upd_strobe"][j], state["upd_fcw"][j],
                                         state["upd_phase"][j], state["sync"][j])

        # each run's gain, held from its start until its first sample reaches the gain trim
        if reset:
            gains_waiting = []
            state["gain_hold"][j + 1] = 0
            state["gain_product"][j + 1] = 0
            state["gain_effective"][j + 1] = 0
        else:
            if state["run"][j] and not (j > 0 and state["run"][j - 1]):
                gains_waiting.append((j + GAIN_START_DEPTH, state["cfg_gain"][j]))
            if gains_waiting and gains_waiting[0][0] == j:
                state["gain_hold"][j + 1] = gains_waiting.pop(0)[1]
            else:
                state["gain_hold"][j + 1] = state["gain_hold"][j]
            state["gain_product"][j + 1] = state["gain_hold"][j]
            state["gain_effective"][j + 1] = lane_back.effective_gain(state["gain_product"][j])

        if reset:
            flush = 0
            state["gate_open"][j + 1] = 0
        else:
            state["gate_open"][j + 1] = 1 if state["run"][j] or flush else 0
            flush = FLUSH_CYCLES if state["run"][j] else max(flush - 1, 0)
    return state


def _segments(reset, div_count):
    # stretches of edges that start from a cleared pipeline with an unbroken divider count
    count = len(reset)
    segments = []
    start = None
    for edge in range(1, count):
        if reset[edge - 1]:
            if start is not None:
                segments.append((start, edge))
                start = None
            continue
        if start is None:
            start = edge
        elif div_count[edge] != (div_count[edge - 1] + 1) & 3:
            segments.append((start, edge))
            start = edge
    if start is not None:
        segments.append((start, count))
    return segments


def simulate(pins, div_count=None, taps=HB1_TAPS):
    # pins holds the lane inputs during each clk_core cycle j, sampled at edge j + 1, and every
    # returned array holds the value launched by edge j, with one entry more than the pins
    pins = {name: np.asarray(pins[name], dtype=np.int64) for name in PIN_NAMES}
    state = _registers(pins)
    count = len(state["reset"])
    if div_count is None:
        div_count = divider(state["reset"], state["sync"])
    out_valid = np.zeros(count, dtype=np.int64)
    out_data = np.zeros(count, dtype=np.int64)

    for start, end in _segments(state["reset"], div_count):
        edges = [edge for edge in range(start, end) if div_count[edge] == 0]
        if not edges:
            continue
        first = edges[0]
        samples = len(edges)
        capture = np.array(edges)
        valid = pins["in_valid"][capture - 1]
        words = np.where(valid != 0, pins["in_data"][capture - 1], 0)
        delay_cycles = np.minimum(capture + 3, count - 1)
        delays = state["delay"][delay_cycles]

        even, odd, pair_valid = lane_front.front(words, valid, delays, taps)
        stream, stream_valid = lane_back.handoff2(even, odd, pair_valid)

        launch = first + 2 * lane_front.FRONT_LATENCY_DIV2 + lane_back.HANDOFF2_LATENCY + np.arange(4 * samples)
        out_edge = launch + BACK_LATENCY - lane_back.HANDOFF2_LATENCY
        keep = out_edge < end
        launch = launch[keep]
        out_edge = out_edge[keep]
        stream = stream[:len(launch)]
        stream_valid = stream_valid[:len(launch)]
        if not len(launch):
            continue

        phases = state["phase"][launch]
        gains = state["gain_effective"][out_edge - lane_back.GAIN_LATENCY]
        words_out = lane_back.rotate_and_scale(stream, phases, gains)
        out_valid[out_edge] = stream_valid
        out_data[out_edge] = np.where(stream_valid != 0, words_out, 0)

    return {"out_valid": out_valid, "out_data": out_data, "div_count": div_count, "phase": state["phase"],
            "delay": state["delay"], "gate_open": state["gate_open"]}

