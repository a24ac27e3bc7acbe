import math

import numpy as np

from prstx_model import fixed

PHASE_BITS = 16
CORDIC_ITERATIONS = 15
CORDIC_GUARD_BITS = 3
CORDIC_ANGLE_GUARD_BITS = 2
CORDIC_WIDTH = 16 + 2 + CORDIC_GUARD_BITS
CORDIC_ANGLE_WIDTH = PHASE_BITS + CORDIC_ANGLE_GUARD_BITS
KINV_BITS = 17
GAIN_FRACTION_BITS = 16

NCO_LATENCY = 1
HANDOFF2_LATENCY = 1
CORDIC_LATENCY = CORDIC_ITERATIONS + 1
GAIN_LATENCY = 3

# atan(2^-i) in units of 2^-CORDIC_ANGLE_WIDTH turns, rounded to nearest
ATAN_TABLE = [
    int(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** CORDIC_ANGLE_WIDTH))
    for i in range(CORDIC_ITERATIONS)
]

CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))
KINV = int(round(2 ** KINV_BITS / CORDIC_GAIN))


# nco

class Nco:
    def __init__(self):
        self.reset()

    def reset(self):
        self.acc = 0
        self.fcw = 0
        self.offset = 0
        self.phase = 0

    def step(self, reset, load, fcw_in, offset_in, restart):
        # one clk_core edge, inputs as seen just before it
        if reset:
            self.reset()
            return self.phase
        total = self.acc + self.fcw + self.offset
        if restart:
            self.acc = 0
            total = self.offset
        else:
            self.acc = fixed.wrap32(self.acc + self.fcw)
        self.phase = fixed.wrap32(total) >> (32 - PHASE_BITS)
        if load:
            self.fcw = fcw_in
            self.offset = offset_in
        return self.phase


# cordic rotator

def quadrant_map(i_value, q_value, phase):
    quadrant = phase >> (PHASE_BITS - 2)
    residual = phase & ((1 << (PHASE_BITS - 2)) - 1)
    x = np.where(quadrant == 0, i_value,
                 np.where(quadrant == 1, -q_value,
                          np.where(quadrant == 2, -i_value, q_value)))
    y = np.where(quadrant == 0, q_value,
                 np.where(quadrant == 1, i_value,
                          np.where(quadrant == 2, -q_value, -i_value)))
    x = np.asarray(x, dtype=np.int64) << CORDIC_GUARD_BITS
    y = np.asarray(y, dtype=np.int64) << CORDIC_GUARD_BITS
    z = np.asarray(residual, dtype=np.int64) << CORDIC_ANGLE_GUARD_BITS
    return x, y, z


def cordic_iteration(x, y, z, index):
    # arithmetic shifts truncate towards minus infinity
    up = z >= 0
    x_next = np.where(up, x - (y >> index), x + (y >> index))
    y_next = np.where(up, y + (x >> index), y - (x >> index))
    z_next = np.where(up, z - ATAN_TABLE[index], z + ATAN_TABLE[index])
    return x_next, y_next, z_next


def cordic(i_value, q_value, phase):
    i_value = np.asarray(i_value, dtype=np.int64)
    q_value = np.asarray(q_value, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64)
    x, y, z = quadrant_map(i_value, q_value, phase)
    for index in range(CORDIC_ITERATIONS):
        x, y, z = cordic_iteration(x, y, z, index)
    return x, y


# gain trim

def effective_gain(cfg_gain):
    # u1.15 times u0.17 gives units of 2^-32, rounded to u1.16
    return fixed.round_shift(cfg_gain * KINV, 15 + KINV_BITS - GAIN_FRACTION_BITS)


def gain(x, gain_value):
    shift = CORDIC_GUARD_BITS + GAIN_FRACTION_BITS
    product = np.asarray(x, dtype=np.int64) * np.asarray(gain_value, dtype=np.int64)
    rounded = (product + (1 << (shift - 1))) >> shift
    return np.clip(rounded, -(1 << 15), (1 << 15) - 1)


def rotate_and_scale(words, phases, gain_values):
    words = np.asarray(words, dtype=np.int64)
    i_value = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q_value = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    x, y = cordic(i_value, q_value, phases)
    i_out = gain(x, gain_values)
    q_out = gain(y, gain_values)
    return ((q_out & 0xFFFF) << 16) | (i_out & 0xFFFF)


# handoff2

def handoff2(even, odd, valid):
    # one pair per clk_div2 cycle to one sample per clk_core cycle, even first
    count = len(even)
    data = np.zeros(2 * count, dtype=np.int64)
    flags = np.zeros(2 * count, dtype=np.int64)
    valid = np.asarray(valid, dtype=np.int64)
    data[0::2] = np.where(valid != 0, even, 0)
    data[1::2] = np.where(valid != 0, odd, 0)
    flags[0::2] = valid
    flags[1::2] = valid
    return data, flags
