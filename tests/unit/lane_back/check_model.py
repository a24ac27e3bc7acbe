import math
import sys

import numpy as np

from prstx_model import lane_back

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'} {name} {detail}")
    if not condition:
        failures.append(name)


# phase wraps, never saturates
nco = lane_back.Nco()
nco.step(0, 1, 0x7FFFFF00, 0, 0)
nco.step(0, 1, 0x00000100, 0x40000000, 0)
check("acc at 0x7FFFFF00", nco.acc == 0x7FFFFF00, f"acc {nco.acc:08x}")
accumulator_phase = nco.step(0, 0, 0, 0, 0)
check("acc across 0x80000000 with +90 degrees", nco.acc == 0x80000000 and accumulator_phase == 0xC000,
      f"acc {nco.acc:08x} phase {accumulator_phase:04x}")

nco = lane_back.Nco()
phases = []
for step in range(64):
    offset = (0x7C000000 + step * 0x00200000) & 0xFFFFFFFF
    phases.append(nco.step(0, 1, 0, offset, 0))
    phases.append(nco.step(0, 0, 0, 0, 0))
drift = [phases[2 * step + 1] for step in range(64)]
check("offset drifting through 180 degrees", drift == [((0x7C000000 + s * 0x00200000) >> 16) & 0xFFFF
                                                         for s in range(64)])

nco = lane_back.Nco()
nco.step(0, 1, 0x10000000, 0x20000000, 0)
for _ in range(5):
    nco.step(0, 0, 0, 0, 0)
restart_phase = nco.step(0, 0, 0, 0, 1)
check("restart from zero", nco.acc == 0 and restart_phase == 0x2000, f"phase {restart_phase:04x}")

# rotator against floating point
rng = np.random.default_rng(5)
count = 20000
words = rng.integers(0, 1 << 32, count, dtype=np.int64)
phases = rng.integers(0, 1 << 16, count, dtype=np.int64)
i_value = ((words & 0xFFFF) ^ 0x8000) - 0x8000
q_value = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
x, y = lane_back.cordic(i_value, q_value, phases)
exact = (i_value + 1j * q_value) * np.exp(2j * np.pi * phases / 2 ** 16) * lane_back.CORDIC_GAIN
error = np.abs((x + 1j * y) / 2 ** lane_back.CORDIC_GUARD_BITS - exact)
ratio = 10 * np.log10(np.mean(np.abs(exact) ** 2) / np.mean(error ** 2))
check("rotator error 80 dB below full-scale random data", ratio > 80.0, f"{ratio:.1f} dB, peak {np.max(error):.2f} lsb")

# gain trim against floating point, with saturation
unit = lane_back.effective_gain(0x8000)
check("unity gain folds 1/K", abs(unit / 2 ** 16 - 1 / lane_back.CORDIC_GAIN) < 2 ** -16, f"{unit}")
scaled = lane_back.rotate_and_scale(words, phases, lane_back.effective_gain(0x8000))
i_out = ((scaled & 0xFFFF) ^ 0x8000) - 0x8000
q_out = (((scaled >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
reference = (i_value + 1j * q_value) * np.exp(2j * np.pi * phases / 2 ** 16)
clipped = np.clip(reference.real, -32768, 32767) + 1j * np.clip(reference.imag, -32768, 32767)
error = np.abs(i_out + 1j * q_out - clipped)
ratio = 10 * np.log10(np.mean(np.abs(clipped) ** 2) / np.mean(error ** 2))
check("unity gain output error 80 dB below full-scale random data", ratio > 80.0,
      f"{ratio:.1f} dB, peak {np.max(error):.2f} lsb")
top = lane_back.gain(np.array([1 << 20 - 1]), lane_back.effective_gain(0xFFFF))
check("gain saturates", int(top[0]) == 32767, f"{int(top[0])}")

if failures:
    sys.exit(1)
