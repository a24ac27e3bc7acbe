MASK32 = (1 << 32) - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def saturate_unsigned(value, bits):
    high = (1 << bits) - 1
    if value > high:
        return high
    if value < 0:
        return 0
    return value


def round_shift(value, shift):
    # round half up: add half an output LSB, then arithmetic shift right
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def truncate_shift(value, shift):
    # floor, as an arithmetic shift right does
    if shift <= 0:
        return value << (-shift)
    return value >> shift


def requantize(value, shift, bits):
    return saturate(round_shift(value, shift), bits)


def wrap32(value):
    return value & MASK32


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_iq(i_value, q_value):
    return (to_unsigned(q_value, 16) << 16) | to_unsigned(i_value, 16)


def unpack_iq(word):
    return wrap_signed(word & 0xFFFF, 16), wrap_signed((word >> 16) & 0xFFFF, 16)
