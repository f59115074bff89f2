# ============================================================================
#  recip.py
#  Table reciprocal with quadratic interpolation
# ============================================================================

"""recip(a) on FP32 encodings, and the coefficient table it reads.

Segment i covers 1 + i/128 <= x < 1 + (i+1)/128. Its quadratic in
dx = x - (1 + i/128) passes through 1/x at the three Chebyshev nodes of the
segment and is stored as C0 = c0 2^28, C1 = -c1 2^20 and C2 = c2 2^12.
"""

import math
from fractions import Fraction

from . import fp32

SEGMENTS     = 128
C0_BITS      = 29
C1_BITS      = 21
C2_BITS      = 13
Y_LOW        = 1 << 27
Y_HIGH       = (1 << 28) - 1

# ----------------------------------------------------------------------------
#  Table generation
# ----------------------------------------------------------------------------

# sqrt(3) to 96 fraction bits keeps the table independent of the host's libm
SQRT3 = Fraction(math.isqrt(3 << 192), 1 << 96)


def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def segment_coefficients(index):
    """Exact (c0, c1, c2) of segment index with 1/x ~ c0 - c1 dx + c2 dx^2."""
    width = Fraction(1, SEGMENTS)
    start = 1 + index * width

    # Chebyshev nodes cos(pi/6), cos(pi/2), cos(5 pi/6) mapped onto the segment
    nodes = [width / 2 * (1 - SQRT3 / 2), width / 2, width / 2 * (1 + SQRT3 / 2)]
    values = [1 / (start + node) for node in nodes]

    # Newton divided differences
    slope01 = (values[1] - values[0]) / (nodes[1] - nodes[0])
    slope12 = (values[2] - values[1]) / (nodes[2] - nodes[1])
    curvature = (slope12 - slope01) / (nodes[2] - nodes[0])

    c2 = curvature
    c1 = slope01 - curvature * (nodes[0] + nodes[1])
    c0 = values[0] - slope01 * nodes[0] + curvature * nodes[0] * nodes[1]
    return c0, -c1, c2


def build_table():
    """List of (C0, C1, C2) integers for segments 0 to 127."""
    table = []
    for index in range(SEGMENTS):
        c0, c1, c2 = segment_coefficients(index)
        entry = (
            _round_half_up(c0 * (1 << 28)),
            _round_half_up(c1 * (1 << 20)),
            _round_half_up(c2 * (1 << 12)),
        )
        for value, bits in zip(entry, (C0_BITS, C1_BITS, C2_BITS)):
            if not 0 <= value < (1 << bits):
                raise ValueError("segment %d coefficient %d exceeds %d bits" % (index, value, bits))
        table.append(entry)
    return table


TABLE = build_table()

# ----------------------------------------------------------------------------
#  Reciprocal
# ----------------------------------------------------------------------------


def interpolate(fraction, table=None):
    """Clamped y for a nonzero 23-bit fraction, y / 2^28 ~ 1 / (1 + fraction / 2^23)."""
    c0, c1, c2 = (table or TABLE)[fraction >> 16]
    t = fraction & 0xFFFF
    u = (t * t) >> 16
    y = c0 - ((c1 * t) >> 15) + ((c2 * u) >> 14)
    return min(max(y, Y_LOW), Y_HIGH)


def round_y(y):
    """24-bit significand of y[27:4] rounded to nearest even on y[3:0], and the carry."""
    kept = y >> 4
    rest = y & 0xF
    if rest > 8 or (rest == 8 and (kept & 1)):
        kept += 1
    if kept == 1 << 24:
        return 1 << 23, 1
    return kept, 0


def recip(a, table=None):
    if fp32.is_nan(a):
        return fp32.QUIET_NAN
    a = fp32.flush(a)
    sign = fp32.sign_of(a)
    if fp32.is_zero(a):
        return fp32.signed_inf(sign)
    if fp32.is_inf(a):
        return fp32.signed_zero(sign)

    exponent = fp32.exponent_of(a)
    fraction = fp32.fraction_of(a)
    if fraction == 0:
        biased = 254 - exponent
        if biased <= 0:
            return fp32.signed_zero(sign)
        return (sign << 31) | (biased << 23)

    significand, carry = round_y(interpolate(fraction, table))
    biased = 253 - exponent + carry
    if biased <= 0:
        return fp32.signed_zero(sign)
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# ----------------------------------------------------------------------------
#  Accuracy
# ----------------------------------------------------------------------------


def worst_error(table=None):
    """Worst |result - 1/x| in result ulp over every nonzero fraction, and its fraction.

    The result for 1 + m/2^23 lies in (0.5, 1), where an ulp is 2^-24.
    """
    table = table or TABLE
    worst = Fraction(0)
    worst_fraction = 0
    worst_numerator = 0
    worst_denominator = 1
    for index in range(SEGMENTS):
        c0, c1, c2 = table[index]
        base = index << 16
        for t in range(1 << 16):
            if base == 0 and t == 0:
                continue
            y = c0 - ((c1 * t) >> 15) + ((c2 * ((t * t) >> 16)) >> 14)
            if y < Y_LOW:
                y = Y_LOW
            elif y > Y_HIGH:
                y = Y_HIGH
            kept = y >> 4
            rest = y & 0xF
            if rest > 8 or (rest == 8 and (kept & 1)):
                kept += 1

            # |kept/2^24 - 2^23/d| / 2^-24 = |kept d - 2^47| / d
            denominator = (1 << 23) + base + t
            numerator = abs(kept * denominator - (1 << 47))
            if numerator * worst_denominator > worst_numerator * denominator:
                worst_numerator = numerator
                worst_denominator = denominator
                worst_fraction = base + t
    worst = Fraction(worst_numerator, worst_denominator)
    return worst, worst_fraction
