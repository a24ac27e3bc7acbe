#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prstx_model import loop  # noqa: E402
from prstx_model.fixed import pack_iq  # noqa: E402

READ_LATENCY_MAX = 6
BUILD = os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "top_dsp", "unit_loop"))
HERE = os.path.dirname(os.path.abspath(__file__))
RTL = ["prstx_reference.sv", "prstx_correlator.sv", "prstx_vector_cordic.sv", "prstx_loop_divider.sv",
       "prstx_estimator.sv", "prstx_loop_filter.sv", "prstx_loop.sv"]

INPUT_FIELDS = (("spare", 2), ("check", 1), ("reset", 1), ("cfg_observe", 2), ("cfg_loop_enable", 1),
                ("cfg_window_length", 10), ("cfg_loop_delay", 11), ("cfg_loop_gain", 16), ("lane_running", 1),
                ("reference_data", 32), ("reference_valid", 1), ("feedback_data", 32), ("feedback_valid", 1),
                ("preset_phase_select", 4), ("preset_delay_select", 4), ("preset_phase", 128),
                ("preset_delay", 96), ("preset_strobe", 1), ("capture_release", 1), ("read_request", 1),
                ("read_reference", 1), ("read_index", 9))
OUTPUT_FIELDS = (("update_request", 1), ("update_carrier", 2), ("update_phase", 32), ("update_delay", 24),
                 ("zero_denominator", 1), ("capture_valid", 1), ("busy", 1), ("loop_phase_state", 128),
                 ("loop_delay_state", 96), ("loop_estimate", 128), ("read_data", 32), ("read_done", 1),
                 ("spare", 1))


def pack(values, fields):
    word = 0
    for name, width in fields:
        word = (word << width) | (int(values.get(name, 0)) & ((1 << width) - 1))
    return word


def band_limited(count, rng, rms=0.2, band=0.37):
    taps = np.arange(-32, 33)
    kernel = band * np.sinc(band * taps) * np.hanning(len(taps))
    noise = rng.standard_normal(count + len(taps)) + 1j * rng.standard_normal(count + len(taps))
    signal = np.convolve(noise, kernel, mode="same")[:count]
    return signal * (rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2))


def fractional_delay(signal, delay):
    # windowed sinc at the sample rate, the integer part as a shift
    whole = int(np.floor(delay))
    fraction = delay - whole
    taps = np.arange(-16, 17)
    kernel = np.sinc(taps - fraction) * np.hanning(len(taps) + 2)[1:-1]
    shifted = np.convolve(signal, kernel, mode="same")
    return np.concatenate([np.zeros(whole, dtype=complex), shifted])[:len(signal)]


def to_words(signal):
    i_part = np.clip(np.round(signal.real * 32768), -32768, 32767).astype(int)
    q_part = np.clip(np.round(signal.imag * 32768), -32768, 32767).astype(int)
    return [pack_iq(int(i), int(q)) for i, q in zip(i_part, q_part)]


class Scenario:
    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.inputs = [dict(reset=0, check=1) for _ in range(cycles)]
        for cycle in range(4):
            self.inputs[cycle]["reset"] = 1
        self.inputs[0]["check"] = 0

    def hold(self, name, value, start=0, end=None):
        for cycle in range(start, self.cycles if end is None else end):
            self.inputs[cycle][name] = value

    def traffic(self, delay, phase_turns, delay_fraction, start=0, end=None, noise=0.002, level=0.2):
        end = self.cycles if end is None else end
        reference = band_limited(end - start, self.rng, rms=level)
        feedback = fractional_delay(reference, delay + delay_fraction) * np.exp(2j * np.pi * phase_turns)
        feedback += noise * (self.rng.standard_normal(len(feedback)) + 1j * self.rng.standard_normal(len(feedback)))
        reference_words = to_words(reference)
        feedback_words = to_words(feedback)
        for index, cycle in enumerate(range(start, end)):
            self.inputs[cycle]["reference_data"] = reference_words[index]
            self.inputs[cycle]["reference_valid"] = 1
            self.inputs[cycle]["feedback_data"] = feedback_words[index]
            self.inputs[cycle]["feedback_valid"] = 1

    def random_reads(self, count, start=0):
        for cycle in self.rng.integers(start, self.cycles - 8, count):
            reference = int(self.rng.integers(0, 2))
            self.inputs[cycle]["read_request"] = 1
            self.inputs[cycle]["read_reference"] = reference
            self.inputs[cycle]["read_index"] = int(self.rng.integers(0, 512 if not reference else 128))

    def held_reads(self, count, start=4):
        # read_request held from its rise until after read_done, as the crossing holds it, and up to 2 cycles longer
        starts = sorted(set(int(cycle) for cycle in self.rng.integers(start, self.cycles - 40, count)))
        model = loop.Loop()
        holding = False
        release = None
        for cycle in range(self.cycles):
            values = self.inputs[cycle]
            if holding:
                if release is None and model.outputs()["read_done"]:
                    release = cycle + int(self.rng.integers(0, 3))
                if release is not None and cycle >= release:
                    holding = False
                    release = None
                else:
                    values["read_request"] = 1
                    values["read_reference"] = self.inputs[cycle - 1]["read_reference"]
                    values["read_index"] = self.inputs[cycle - 1]["read_index"]
            elif starts and cycle >= starts[0] and not self.inputs[cycle - 1].get("read_request"):
                while starts and starts[0] <= cycle:
                    starts.pop(0)
                reference = int(self.rng.integers(0, 2))
                values["read_request"] = 1
                values["read_reference"] = reference
                values["read_index"] = int(self.rng.integers(0, 128 if reference else 512))
                holding = True
            model.step({name: values.get(name, 0) for name in loop.Loop.INPUTS})

    def random_pulses(self, name, count, start=0):
        for cycle in self.rng.integers(start, self.cycles, count):
            self.inputs[cycle][name] = 1

    def run_model(self):
        model = loop.Loop()
        outputs = []
        for values in self.inputs:
            full = {name: values.get(name, 0) for name in loop.Loop.INPUTS}
            outputs.append(model.step(full))
        return outputs

    def write(self, directory, corrupt=False):
        os.makedirs(directory, exist_ok=True)
        outputs = self.run_model()
        with open(os.path.join(directory, "stimulus.mem"), "w") as handle:
            for values in self.inputs:
                handle.write("%089x\n" % pack(values, INPUT_FIELDS))
        with open(os.path.join(directory, "expected.mem"), "w") as handle:
            for cycle, values in enumerate(outputs):
                word = pack(values, OUTPUT_FIELDS)
                if corrupt and cycle == len(outputs) // 2:
                    word ^= 1 << 200
                handle.write("%0112x\n" % word)
        with open(os.path.join(directory, "cycles.mem"), "w") as handle:
            handle.write("%08x\n" % self.cycles)
        return outputs


def base(scenario, delay, length, gain=0x1F1F, observe=0):
    scenario.hold("cfg_observe", observe)
    scenario.hold("cfg_loop_enable", 1)
    scenario.hold("cfg_window_length", length)
    scenario.hold("cfg_loop_delay", delay)
    scenario.hold("cfg_loop_gain", gain)
    scenario.hold("lane_running", 1)


def update_cycles(scenario):
    return [cycle for cycle, values in enumerate(scenario.run_model()) if values["update_request"]]


def scenarios():
    result = []

    steady = Scenario("steady", 7000, 1)
    base(steady, 100, 0, observe=2)
    steady.traffic(100, 20 / 360, 0.3)
    steady.random_reads(60)
    steady.random_pulses("capture_release", 6, start=1500)
    result.append(steady)

    shortest = Scenario("minimum_delay", 5000, 2)
    base(shortest, loop.MIN_LOOP_DELAY, 9, gain=0x2131, observe=1)
    shortest.traffic(loop.MIN_LOOP_DELAY, -0.3, -0.4)
    for cycle in shortest.rng.integers(0, 5000, 600):
        shortest.inputs[cycle]["feedback_valid"] = 0
    shortest.hold("cfg_window_length", 1, 2000, 3000)
    shortest.hold("cfg_window_length", 8, 3000, 4000)
    shortest.hold("cfg_window_length", 16, 4000)
    shortest.random_reads(200)
    shortest.random_pulses("capture_release", 40)
    result.append(shortest)

    longest = Scenario("maximum_delay", 9000, 3)
    base(longest, 1535, 17, gain=0x0E0E, observe=3)
    longest.traffic(1535, 0.45, 0.49)
    longest.hold("cfg_loop_delay", 2047, 6000)
    longest.random_reads(80)
    longest.random_pulses("capture_release", 10)
    result.append(longest)

    reads = Scenario("read_stress", 5000, 4)
    base(reads, 40, 9, observe=1)
    reads.traffic(40, 0.1, 0.2)
    for cycle in range(0, 5000, 2):
        reference = int(reads.rng.integers(0, 2))
        reads.inputs[cycle]["read_request"] = 1
        reads.inputs[cycle]["read_reference"] = reference
        reads.inputs[cycle]["read_index"] = int(reads.rng.integers(0, 128 if reference else 512))
    for cycle in range(50, 5000, 97):
        reads.inputs[cycle]["capture_release"] = 1
    result.append(reads)

    # reads held as the crossing holds them, also while the loop is disabled or its lane stopped, where
    # the top stops the branch as soon as busy falls
    held = Scenario("held_reads", 6000, 5)
    base(held, 60, 64, observe=0)
    held.traffic(60, -0.2, 0.1)
    held.hold("cfg_loop_enable", 0, 1500, 2500)
    held.hold("lane_running", 0, 3500, 4500)
    held.hold("lane_running", 0, 5000)
    held.held_reads(300)
    result.append(held)

    for seed in range(4):
        mixed = Scenario("controls_%d" % seed, 8000, 10 + seed)
        rng = mixed.rng
        base(mixed, int(rng.integers(27, 200)), int(rng.integers(0, 600)), gain=int(rng.integers(0, 65536)),
             observe=int(rng.integers(0, 4)))
        mixed.traffic(mixed.inputs[10]["cfg_loop_delay"], rng.random(), rng.random() - 0.5,
                      level=0.05 + 0.3 * rng.random())
        for name in ("lane_running", "cfg_loop_enable"):
            for start in rng.integers(100, 8000, 3):
                mixed.hold(name, 0, int(start), int(start) + int(rng.integers(1, 300)))
        for start in rng.integers(100, 8000, 3):
            mixed.hold("cfg_observe", int(rng.integers(0, 4)), int(start))
        for start in rng.integers(100, 8000, 2):
            mixed.hold("cfg_window_length", int(rng.integers(1, 1024)), int(start))
        mixed.hold("feedback_data", 0, 3000, 4500)
        mixed.hold("reference_valid", 0, 5000, 5600)
        for cycle in rng.integers(0, 8000, 400):
            mixed.inputs[cycle]["feedback_valid"] = 0
        mixed.random_reads(150)
        mixed.random_pulses("capture_release", 20)
        for cycle in rng.integers(200, 8000, 6):
            mixed.inputs[cycle]["preset_strobe"] = 1
            mixed.inputs[cycle]["preset_phase_select"] = int(rng.integers(0, 16))
            mixed.inputs[cycle]["preset_delay_select"] = int(rng.integers(0, 16))
            mixed.inputs[cycle]["preset_phase"] = int(rng.integers(0, 1 << 62)) * int(rng.integers(0, 1 << 62))
            mixed.inputs[cycle]["preset_delay"] = int(rng.integers(0, 1 << 48)) * int(rng.integers(0, 1 << 48))
        # presets just before, on and just after loop updates
        updates = update_cycles(mixed)
        for offset, cycle in zip((-3, -2, -1, 0, 1, 2), updates[1::2]):
            target = cycle + offset
            observe = mixed.inputs[target]["cfg_observe"]
            mixed.inputs[target]["preset_strobe"] = 1
            mixed.inputs[target]["preset_phase_select"] = 1 << observe
            mixed.inputs[target]["preset_delay_select"] = int(rng.integers(0, 16))
            mixed.inputs[target]["preset_phase"] = int(rng.integers(0, 1 << 62)) << 64
            mixed.inputs[target]["preset_delay"] = int(rng.integers(0, 1 << 62)) << 32
        reset_at = int(rng.integers(6000, 7500))
        mixed.hold("reset", 1, reset_at, reset_at + 3)
        result.append(mixed)
    return result


def read_latencies(scenario):
    # from the cycle a rise of read_request is taken to its read_done
    model = loop.Loop()
    latencies = []
    taken = []
    for cycle, values in enumerate(scenario.inputs):
        rise = values.get("read_request") and not model.read_request_seen and model.read_pending is None
        result = model.step({name: values.get(name, 0) for name in loop.Loop.INPUTS})
        if values.get("reset"):
            taken = []
            continue
        if result["read_done"] and taken:
            latencies.append(cycle - taken.pop(0))
        if rise:
            taken.append(cycle)
    return latencies


def held_read_answers(scenario):
    # a held request must get exactly one read_done before the next rise
    outputs = scenario.run_model()
    errors = 0
    answers = None
    previous = 0
    for values, result in zip(scenario.inputs, outputs):
        request = values.get("read_request", 0)
        if request and not previous:
            errors += answers is not None and answers != 1
            answers = 0
        if answers is not None:
            answers += result["read_done"]
        previous = request
    errors += answers is not None and answers != 1
    return errors


def check_capture(scenario):
    # the first window is the captured one, and its last sample is UPDATE_LATENCY cycles before its update
    model = loop.Loop()
    update = None
    for cycle, values in enumerate(scenario.inputs):
        result = model.step({name: values.get(name, 0) for name in loop.Loop.INPUTS})
        if result["update_request"]:
            update = cycle
            break
    delay = scenario.inputs[update]["cfg_loop_delay"]
    length = scenario.inputs[update]["cfg_window_length"] or 512
    first = update - loop.UPDATE_LATENCY - length + 1
    errors = 0
    for n in range(length):
        feedback = (model.feedback_memory[n >> 1] >> (32 * (n & 1))) & 0xFFFFFFFF
        reference = (model.reference_memory[n >> 3] >> (8 * (n & 7))) & 0xFF
        errors += feedback != scenario.inputs[first + n]["feedback_data"]
        errors += reference != loop.quantize_reference(scenario.inputs[first + n - delay]["reference_data"])
    return errors


def build():
    obj = os.path.join(BUILD, "obj")
    sources = [os.path.join(ROOT, "rtl", "top", name) for name in RTL]
    sources += [os.path.join(ROOT, "rtl", "common", "prstx_sram.sv"),
                os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "2", "-Wall", "-Wno-DECLFILENAME",
               "-Wno-UNUSEDSIGNAL", "--top-module", "tb_loop", "--Mdir", obj, "-o", "tb_loop",
               os.path.join(HERE, "tb_loop.sv")] + sources
    os.makedirs(obj, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(obj, "tb_loop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, the run must fail")
    parser.add_argument("--only", default=None)
    arguments = parser.parse_args()

    binary = build()
    failures = 0
    for scenario in scenarios():
        if arguments.only and scenario.name != arguments.only:
            continue
        directory = os.path.join(BUILD, "cases", scenario.name)
        outputs = scenario.write(directory, corrupt=arguments.corrupt)
        updates = sum(values["update_request"] for values in outputs)
        zeros = sum(values["zero_denominator"] for values in outputs)
        reads = sum(values["read_done"] for values in outputs)
        latencies = read_latencies(scenario)
        if latencies and max(latencies) > READ_LATENCY_MAX:
            print("%s: read-back took %d cycles, more than %d" % (scenario.name, max(latencies), READ_LATENCY_MAX))
            failures += 1
        if scenario.name == "held_reads":
            errors = held_read_answers(scenario)
            print("held_reads: %d held requests without exactly one read_done" % errors)
            failures += errors != 0
        if scenario.name == "steady":
            errors = check_capture(scenario)
            print("steady: capture against the window's own samples, %d errors" % errors)
            failures += errors != 0
        result = subprocess.run([binary, "+case=" + directory], capture_output=True, text=True)
        text = result.stdout.strip().splitlines()
        passed = result.returncode == 0 and any(line.startswith("PASS") for line in text)
        failures += not passed
        print("%-16s %-4s cycles %6d updates %3d zero %2d reads %4d read latency %d to %d" %
              (scenario.name, "pass" if passed else "FAIL", scenario.cycles, updates, zeros, reads,
               min(latencies, default=0), max(latencies, default=0)))
        if not passed:
            print("\n".join(text[-12:]))
    if failures:
        print("%d scenario(s) failed" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
