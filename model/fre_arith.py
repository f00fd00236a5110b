"""Integer primitives shared by the reference model and the fit microprogram."""

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def bit_length(value):
    # negative values count as 32 bits, so a shift derived from them is always large enough
    if value < 0:
        return 32
    return value.bit_length()


def trunc_div(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def scaled_div(numerator, denominator, shift):
    """trunc(numerator * 2**shift / denominator), exact for either sign of shift."""
    if shift >= 0:
        return trunc_div(numerator << shift, denominator)
    return trunc_div(numerator, denominator << (-shift))


def isqrt(value):
    if value <= 0:
        return 0
    root = int(value ** 0.5)
    while root * root > value:
        root -= 1
    while (root + 1) * (root + 1) <= value:
        root += 1
    return root


def round_half_bit(value):
    """Drop one fraction bit, rounding to nearest with ties away from zero."""
    if value >= 0:
        return (value + 1) >> 1
    return -((-value + 1) >> 1)


def normalize16(value):
    """Mantissa in [2**15, 2**16) and exponent, with value ~ mantissa * 2**exponent (value > 0)."""
    length = value.bit_length()
    if length >= 16:
        return value >> (length - 16), length - 16
    return value << (16 - length), length - 16
