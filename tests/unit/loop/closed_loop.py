#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prstx_model import lane, loop, observation  # noqa: E402
from prstx_model.fixed import pack_iq, wrap_signed  # noqa: E402

CORE_RATE = 1.0625e9
CARRIER_MHZ = (-150.0, -50.0, 50.0, 150.0)
ANALOG_DELAY = (0.30, 0.55, 0.80, 1.25)
ANALOG_PHASE_DEGREES = 20.0
LATENCY_DIV4 = 8
GAIN = 0x1F1F
NOMINAL_DELAY = 4 << 21
START = 8
PHASE_SETTLED = 2.0
DELAY_SETTLED = 0.05


def band_limited(count, rng, rms=0.2, band=0.37):
    taps = np.arange(-32, 33)
    kernel = band * np.sinc(band * taps) * np.hanning(len(taps))
    noise = rng.standard_normal(count + 64) + 1j * rng.standard_normal(count + 64)
    signal = np.convolve(noise, kernel, mode="same")[32:32 + count]
    return signal * (rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2))


def words(signal):
    i_part = np.clip(np.round(signal.real * 32768), -32768, 32767).astype(int)
    q_part = np.clip(np.round(signal.imag * 32768), -32768, 32767).astype(int)
    return [pack_iq(int(i), int(q)) for i, q in zip(i_part, q_part)]


class ClosedLoop:
    def __init__(self, carrier, cycles, seed, analog_phase, analog_delay, loop_delay, enable=True, phase=0,
                 delay=NOMINAL_DELAY):
        self.carrier = carrier
        self.cycles = cycles
        self.fcw = int(round(CARRIER_MHZ[carrier] * 1e6 / CORE_RATE * 2 ** 32)) & 0xFFFFFFFF
        self.analog = dict(carrier=carrier, phase_turns=analog_phase, delay_samples=analog_delay,
                           latency_div4=LATENCY_DIV4, fcw=self.fcw)
        self.reference = words(band_limited(cycles, np.random.default_rng(seed)))
        core = 4 * cycles
        self.pins = {name: np.zeros(core, dtype=np.int64) for name in lane.PIN_NAMES}
        self.pins["rst_n"][8:] = 1
        self.pins["run"][16:] = 1
        self.pins["cfg_gain"][:] = 0x8000
        self.pins["in_valid"][4 * START:] = 1
        self.pins["in_data"][4 * START:] = np.repeat(self.reference[START:], 4)
        self.set_update(2, phase, delay)
        self.initial = (phase, delay)
        self.loop_delay = loop_delay
        self.enable = enable
        self.feedback = {}
        self.simulated = 0

    def set_update(self, cycle, phase, delay):
        core = 4 * cycle + 1
        self.pins["upd_strobe"][core] = 1
        self.pins["upd_fcw"][core] = self.fcw
        self.pins["upd_phase"][core] = phase
        self.pins["upd_delay"][core] = delay

    def observe(self, upto):
        # the lane model runs on the whole record, so rerun it after each update
        end = min(self.cycles, upto)
        pins = {name: values[:4 * end] for name, values in self.pins.items()}
        output = lane.simulate(pins)
        samples = observation.receive(output["out_data"], output["out_valid"], self.analog, end)
        self.feedback = dict(samples)
        self.simulated = end

    def run(self, record=None):
        model = loop.Loop()
        horizon = 0
        for cycle in range(self.cycles):
            if cycle >= horizon:
                horizon = cycle + 2048
                self.observe(horizon)
            feedback = self.feedback.get(cycle)
            inputs = {name: 0 for name in loop.Loop.INPUTS}
            inputs.update(reset=int(cycle < 4), cfg_observe=self.carrier, cfg_loop_enable=int(self.enable),
                          cfg_window_length=0, cfg_loop_delay=self.loop_delay, cfg_loop_gain=GAIN,
                          lane_running=int(cycle >= START), reference_data=self.reference[cycle],
                          reference_valid=int(cycle >= START), feedback_data=feedback or 0,
                          feedback_valid=int(feedback is not None))
            if cycle == 5:
                # the commit that set the lane's first values also presets the loop state
                inputs.update(preset_strobe=1, preset_phase_select=1 << self.carrier,
                              preset_delay_select=1 << self.carrier, preset_phase=self.initial[0] << (32 * self.carrier),
                              preset_delay=self.initial[1] << (24 * self.carrier))
            outputs = model.step(inputs)
            if outputs["update_request"]:
                self.set_update(cycle, outputs["update_phase"], outputs["update_delay"])
                horizon = cycle + 1
                if record is not None:
                    estimate = (outputs["loop_estimate"] >> (32 * self.carrier)) & 0xFFFFFFFF
                    record.append(dict(cycle=cycle,
                                       phase_error=wrap_signed(estimate & 0xFFFF, 16) * 360.0 / 65536,
                                       delay_error=wrap_signed(estimate >> 16, 16) / 32768.0,
                                       phase_state=wrap_signed(outputs["update_phase"], 32) * 360.0 / 2 ** 32,
                                       delay_state=outputs["update_delay"] / 2.0 ** 21,
                                       phase_word=outputs["update_phase"], delay_word=outputs["update_delay"]))
        return model


def calibrate(carrier, seed):
    # open loop: lag of the correlation peak between feedback and reference at the nominal lane delay
    cycles = 3000
    system = ClosedLoop(carrier, cycles, seed, 0.0, 0.0, 100, enable=False)
    system.observe(cycles)
    reference = np.array([complex(wrap_signed(w & 0xFFFF, 16), wrap_signed(w >> 16, 16)) for w in system.reference])
    feedback = np.zeros(cycles, dtype=complex)
    for cycle, word in system.feedback.items():
        feedback[cycle] = complex(wrap_signed(word & 0xFFFF, 16), wrap_signed(word >> 16, 16))
    lags = np.arange(4, 200)
    power = np.array([abs(np.vdot(reference[500:2500 - lag], feedback[500 + lag:2500])) for lag in lags])
    peak = int(np.argmax(power))
    left, middle, right = power[peak - 1], power[peak], power[peak + 1]
    return lags[peak] + 0.5 * (left - right) / (left - 2 * middle + right)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=24)
    parser.add_argument("--carriers", default="0,1,2,3")
    arguments = parser.parse_args()

    lag = calibrate(0, 7)
    loop_delay = int(round(lag))
    span = 512 + loop_delay + loop.SETTLE_CYCLES
    cycles = START + 100 + arguments.windows * span
    print("open-loop correlation peak %.3f samples, loop delay %d, %d windows, gain 0x%04X" %
          (lag, loop_delay, arguments.windows, GAIN))

    failures = 0
    rows = []
    for carrier in [int(text) for text in arguments.carriers.split(",")]:
        baseline = []
        ClosedLoop(carrier, cycles, 11 + carrier, 0.0, 0.0, loop_delay).run(baseline)
        shifted = []
        ClosedLoop(carrier, cycles, 11 + carrier, ANALOG_PHASE_DEGREES / 360.0, ANALOG_DELAY[carrier], loop_delay,
                   phase=baseline[-1]["phase_word"], delay=baseline[-1]["delay_word"]).run(shifted)
        settled = None
        for index in range(len(shifted)):
            if all(abs(e["phase_error"]) < PHASE_SETTLED and abs(e["delay_error"]) < DELAY_SETTLED
                   for e in shifted[index:]):
                settled = index + 1
                break
        tail = shifted[-8:]
        phase_shift = ((shifted[-1]["phase_state"] - baseline[-1]["phase_state"] + 180.0) % 360.0) - 180.0
        delay_shift = shifted[-1]["delay_state"] - baseline[-1]["delay_state"]
        row = dict(carrier=carrier, mhz=CARRIER_MHZ[carrier], analog_delay=ANALOG_DELAY[carrier],
                   first_phase=shifted[0]["phase_error"], first_delay=shifted[0]["delay_error"],
                   settled=settled, phase_tail=max(abs(e["phase_error"]) for e in tail),
                   delay_tail=max(abs(e["delay_error"]) for e in tail), phase_shift=phase_shift,
                   delay_shift=delay_shift, updates=len(shifted),
                   phase_spread=max(e["phase_state"] for e in tail) - min(e["phase_state"] for e in tail),
                   delay_spread=max(e["delay_state"] for e in tail) - min(e["delay_state"] for e in tail))
        rows.append(row)
        ok = (settled is not None and abs(phase_shift + ANALOG_PHASE_DEGREES) < 1.0
              and abs(delay_shift + ANALOG_DELAY[carrier]) < 0.05)
        failures += not ok
        print("carrier %d %+6.0f MHz: first error %+6.2f deg %+6.3f, settled after %s windows, last 8 errors "
              "within %.2f deg %.4f, states spread %.2f deg %.4f, state moved %+7.3f deg %+7.4f samples "
              "(analog %+.1f deg %+.2f) %s" %
              (carrier, row["mhz"], row["first_phase"], row["first_delay"], settled, row["phase_tail"],
               row["delay_tail"], row["phase_spread"], row["delay_spread"], phase_shift, delay_shift,
               ANALOG_PHASE_DEGREES, ANALOG_DELAY[carrier], "pass" if ok else "FAIL"))
        for index, entry in enumerate(shifted):
            print("  window %2d phase error %+8.3f deg delay error %+7.4f state %+8.3f deg %6.4f samples" %
                  (index + 1, entry["phase_error"], entry["delay_error"], entry["phase_state"],
                   entry["delay_state"]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
