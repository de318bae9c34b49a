def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def round_shift(value, shift):
    # round half up, towards plus infinity on exact halves
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def round_saturate(value, shift, bits):
    return saturate(round_shift(value, shift), bits)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)
