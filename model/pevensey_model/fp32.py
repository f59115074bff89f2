# ============================================================================
#  fp32.py
#  Bit-exact FP32 arithmetic on encodings
# ============================================================================

"""FP32 values are 32-bit integers holding the IEEE 754 binary32 encoding.

Rounding is to nearest even, denormal inputs read as zero of their sign, and a
result below 2^-126 after rounding to 24 bits becomes zero of the exact
result's sign. Every NaN result is QUIET_NAN.
"""

import struct
from fractions import Fraction

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE           = 0x3F800000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
QUIET_NAN     = 0x7FC00000

MASK = 0xFFFFFFFF

# ----------------------------------------------------------------------------
#  Field access and classes
# ----------------------------------------------------------------------------


def sign_of(a):
    return (a >> 31) & 1


def exponent_of(a):
    return (a >> 23) & 0xFF


def fraction_of(a):
    return a & 0x7FFFFF


def is_nan(a):
    return exponent_of(a) == 0xFF and fraction_of(a) != 0


def is_inf(a):
    return exponent_of(a) == 0xFF and fraction_of(a) == 0


def is_finite(a):
    return exponent_of(a) != 0xFF


def is_zero(a):
    """True for +-0 and for denormals, which read as zero."""
    return exponent_of(a) == 0


def flush(a):
    """Denormal to zero of the same sign, anything else unchanged."""
    if exponent_of(a) == 0:
        return a & 0x80000000
    return a


def signed_zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def signed_inf(sign):
    return NEGATIVE_INF if sign else POSITIVE_INF


# ----------------------------------------------------------------------------
#  Conversions for tests and reports
# ----------------------------------------------------------------------------


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & MASK))[0]


def from_float(value):
    """Nearest FP32 encoding of a Python float (denormals not flushed)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_fraction(a):
    """Exact value of a finite encoding, denormals as they are."""
    exponent = exponent_of(a)
    fraction = fraction_of(a)
    if exponent == 0xFF:
        raise ValueError("not finite: 0x%08x" % a)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(a) else magnitude


def to_scaled(a):
    """Flushed finite value times 2^149, an exact integer."""
    exponent = (a >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = (0x800000 | (a & 0x7FFFFF)) << (exponent - 1)
    return -magnitude if a >> 31 else magnitude


# ----------------------------------------------------------------------------
#  Rounding
# ----------------------------------------------------------------------------


def round_pack(sign, magnitude, exponent):
    """Encode (-1)^sign * magnitude * 2^exponent, magnitude a positive integer."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 23 + 127
    if biased < 1:
        return signed_zero(sign)
    if biased >= 0xFF:
        return signed_inf(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def from_fraction(value):
    """Round an exact rational to FP32 by the block's rules."""
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)

    # scale to an integer with at least 26 bits of headroom
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - 30
    if exponent >= 0:
        scaled = value / (Fraction(2) ** exponent)
    else:
        scaled = value * (Fraction(2) ** -exponent)
    magnitude = scaled.numerator // scaled.denominator
    if magnitude * scaled.denominator != scaled.numerator:
        # sticky bit below the rounding position
        magnitude = (magnitude << 1) | 1
        exponent -= 1
    return round_pack(sign, magnitude, exponent)


# ----------------------------------------------------------------------------
#  Fused multiply-add
# ----------------------------------------------------------------------------


def fma(a, b, c, negate_product=0, negate_addend=0):
    """(-1)^negate_product a b + (-1)^negate_addend c, rounded once."""
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    exponent_c = (c >> 23) & 0xFF
    if ((exponent_a == 0xFF and a & 0x7FFFFF) or (exponent_b == 0xFF and b & 0x7FFFFF)
            or (exponent_c == 0xFF and c & 0x7FFFFF)):
        return QUIET_NAN

    product_sign = ((a ^ b) >> 31) & 1 ^ (negate_product & 1)
    addend_sign = (c >> 31) & 1 ^ (negate_addend & 1)
    product_inf = exponent_a == 0xFF or exponent_b == 0xFF
    product_zero = exponent_a == 0 or exponent_b == 0

    # special operands, denormals read as zero
    if product_inf and product_zero:
        return QUIET_NAN
    if product_inf:
        if exponent_c == 0xFF and addend_sign != product_sign:
            return QUIET_NAN
        return NEGATIVE_INF if product_sign else POSITIVE_INF
    if exponent_c == 0xFF:
        return NEGATIVE_INF if addend_sign else POSITIVE_INF
    if product_zero and exponent_c == 0:
        return NEGATIVE_ZERO if product_sign and addend_sign else POSITIVE_ZERO

    # exact sum
    if product_zero:
        total = 0x800000 | (c & 0x7FFFFF)
        if addend_sign:
            total = -total
        base = exponent_c - 150
    else:
        product = (0x800000 | (a & 0x7FFFFF)) * (0x800000 | (b & 0x7FFFFF))
        if product_sign:
            product = -product
        product_exponent = exponent_a + exponent_b - 300
        if exponent_c == 0:
            total = product
            base = product_exponent
        else:
            addend = 0x800000 | (c & 0x7FFFFF)
            if addend_sign:
                addend = -addend
            addend_exponent = exponent_c - 150
            if addend_exponent >= product_exponent:
                total = product + (addend << (addend_exponent - product_exponent))
                base = product_exponent
            else:
                total = (product << (product_exponent - addend_exponent)) + addend
                base = addend_exponent

    if total == 0:
        return POSITIVE_ZERO
    if total < 0:
        return round_pack(1, -total, base)
    return round_pack(0, total, base)


def mul(a, b):
    """Rounded product with its own sign."""
    return fma(a, b, NEGATIVE_ZERO)
