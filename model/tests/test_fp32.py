# ============================================================================
#  test_fp32.py
#  FP32 multiply-add against exact rational arithmetic
# ============================================================================

import math
import random
from fractions import Fraction

import pytest

from pevensey_model import fp32
from pevensey_model.fp32 import fma, mul

F = fp32.from_float

# ----------------------------------------------------------------------------
#  Independent reference
# ----------------------------------------------------------------------------


def reference_round(value):
    """Round a nonzero rational by the block's rules, by search over Fractions."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1

    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def decode(a):
    exponent = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    negative = a >> 31
    if exponent == 0xFF:
        return ("nan", negative, None) if fraction else ("inf", negative, None)
    if exponent == 0:
        return ("zero", negative, Fraction(0))
    value = Fraction((1 << 23) + fraction) * Fraction(2) ** (exponent - 150)
    return ("number", negative, -value if negative else value)


def reference_fma(a, b, c, negate_product=0, negate_addend=0):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return 0x7FC00000
    product_sign = sign_a ^ sign_b ^ negate_product
    addend_sign = sign_c ^ negate_addend
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return 0x7FC00000
        if kind_c == "inf" and addend_sign != product_sign:
            return 0x7FC00000
        return (product_sign << 31) | 0x7F800000
    if kind_c == "inf":
        return (addend_sign << 31) | 0x7F800000

    product = value_a * value_b
    if negate_product:
        product = -product
    addend = -value_c if negate_addend else value_c
    total = product + addend
    if total == 0:
        if product == 0 and addend == 0 and product_sign and addend_sign:
            return 0x80000000
        return 0
    return reference_round(total)


# ----------------------------------------------------------------------------
#  Hand-computed cases
# ----------------------------------------------------------------------------

HAND_CASES = [
    # a, b, c, np, nc, result
    (F(1.0), F(1.0), F(1.0), 0, 0, F(2.0)),
    (F(1.5), F(2.0), F(3.0), 0, 1, 0x00000000),
    (F(1.5), F(2.0), F(3.0), 1, 0, 0x00000000),
    (F(-1.5), F(2.0), F(-3.0), 0, 1, 0x00000000),
    (0x80000000, F(1.0), 0x80000000, 0, 0, 0x80000000),
    (0x00000000, F(1.0), 0x80000000, 0, 0, 0x00000000),
    (0x00000000, F(-1.0), 0x00000000, 0, 1, 0x80000000),
    (F(3.0), F(5.0), F(-1.0), 0, 0, F(14.0)),
    (F(1.0), F(1.0), F(2.0 ** -24), 0, 0, F(1.0)),
    (F(1.0), F(1.0), F(2.0 ** -24 + 2.0 ** -40), 0, 0, 0x3F800001),
    (0x3F800001, F(1.0), F(2.0 ** -24), 0, 0, 0x3F800002),
    (0x3F800001, 0x3F800001, F(-1.0), 0, 0, F(2.0 ** -22 + 2.0 ** -46)),
    (0x3F7FFFFF, 0x3F800001, 0x00000000, 0, 0, 0x3F800000),
    (0x7F7FFFFF, F(2.0), 0x00000000, 0, 0, 0x7F800000),
    (0x7F7FFFFF, F(-2.0), 0x00000000, 0, 0, 0xFF800000),
    (0x7F7FFFFF, F(1.0), F(2.0 ** 103), 0, 0, 0x7F800000),
    (0x7F7FFFFF, F(1.0), F(2.0 ** 102), 0, 0, 0x7F7FFFFF),
    (F(2.0 ** 127), F(2.0), F(-(2.0 ** 127)), 0, 0, 0x7F000000),
    (F(2.0 ** -63), F(2.0 ** -63), 0x80000000, 0, 0, 0x00800000),
    (F(2.0 ** -64), F(2.0 ** -63), 0x80000000, 0, 0, 0x00000000),
    (F(-(2.0 ** -64)), F(2.0 ** -63), 0x80000000, 0, 0, 0x80000000),
    (0x3F7FFFFE, 0x00800001, 0x80000000, 0, 0, 0x00800000),
    (0x3F7FFFFF, 0x00800000, 0x80000000, 0, 0, 0x00000000),
    (0x00800001, F(1.0), 0x80800000, 0, 0, 0x00000000),
    (0x80800001, F(1.0), 0x00800000, 0, 0, 0x80000000),
    (0x00400000, F(2.0 ** 100), F(1.0), 0, 0, F(1.0)),
    (F(1.0), F(1.0), 0x80000001, 0, 0, F(1.0)),
    (0x00000001, 0x7F800000, F(1.0), 0, 0, 0x7FC00000),
    (0x7F800000, F(-1.0), 0x7F800000, 0, 0, 0x7FC00000),
    (0x7F800000, F(-1.0), 0x7F800000, 0, 1, 0xFF800000),
    (0x7F800000, F(1.0), 0x7F800000, 0, 0, 0x7F800000),
    (F(1.0), F(1.0), 0xFF800000, 0, 0, 0xFF800000),
    (F(1.0), F(1.0), 0xFF800000, 0, 1, 0x7F800000),
    (0xFFC12345, F(1.0), F(1.0), 0, 0, 0x7FC00000),
    (F(1.0), 0x7F800001, 0x7F800000, 0, 0, 0x7FC00000),
]


@pytest.mark.parametrize("a, b, c, negate_product, negate_addend, expected", HAND_CASES)
def test_fma_hand_cases(a, b, c, negate_product, negate_addend, expected):
    assert fma(a, b, c, negate_product, negate_addend) == expected
    assert reference_fma(a, b, c, negate_product, negate_addend) == expected


def test_mul_keeps_sign_of_zero_product():
    assert mul(0x00000000, F(-3.0)) == 0x80000000
    assert mul(0x80000000, F(-3.0)) == 0x00000000
    assert mul(0x00000001, F(1.0)) == 0x00000000
    assert mul(0x80000001, F(1.0)) == 0x80000000
    assert mul(F(3.0), F(-0.5)) == F(-1.5)


def test_flush_and_classes():
    assert fp32.flush(0x807FFFFF) == 0x80000000
    assert fp32.flush(0x00800000) == 0x00800000
    assert fp32.is_nan(0xFFC00000) and not fp32.is_nan(0xFF800000)
    assert fp32.is_inf(0xFF800000) and not fp32.is_finite(0x7FC00000)
    assert fp32.is_zero(0x00000001) and fp32.is_finite(0x7F7FFFFF)
    assert fp32.from_fraction(Fraction(1, 3)) == F(1.0 / 3.0)
    assert fp32.to_fraction(0x00000001) == Fraction(1, 2 ** 149)


# ----------------------------------------------------------------------------
#  Random cases
# ----------------------------------------------------------------------------

SPECIALS = [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
            0x7FC00000, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
            0x7F7FFFFF, 0xFF7FFFFF]


def random_operand(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIALS)
    if choice < 0.35:
        return rng.getrandbits(32)
    exponent = rng.randint(127 - 30, 127 + 30)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_case(rng):
    negate_product = rng.getrandbits(1)
    negate_addend = rng.getrandbits(1)
    a = random_operand(rng)
    b = random_operand(rng)
    style = rng.random()
    if style < 0.3 and fp32.is_finite(a) and fp32.is_finite(b):
        # cancellation: addend near the product
        product = fp32.mul(a, b)
        c = product ^ ((negate_product ^ negate_addend ^ 1) << 31)
        c = (c & 0xFF800000) | ((c + rng.randint(-3, 3)) & 0x7FFFFF)
    elif style < 0.45:
        # products near the bottom of the normal range
        a = (a & 0x807FFFFF) | (rng.randint(1, 60) << 23)
        b = (b & 0x807FFFFF) | (rng.randint(1, 127 - 60) << 23)
        c = rng.choice([0x80000000, 0x00000000, 0x00800000, 0x80800000, random_operand(rng)])
    elif style < 0.55:
        # products near the top
        exponent_a = rng.randint(190, 254)
        exponent_b = rng.randint(381 - exponent_a - 3, min(254, 381 - exponent_a + 2))
        a = (a & 0x807FFFFF) | (exponent_a << 23)
        b = (b & 0x807FFFFF) | (exponent_b << 23)
        c = random_operand(rng)
    else:
        c = random_operand(rng)
    return a, b, c, negate_product, negate_addend


def test_fma_random_against_fractions():
    rng = random.Random(20261219)
    for _ in range(30000):
        a, b, c, negate_product, negate_addend = random_case(rng)
        expected = reference_fma(a, b, c, negate_product, negate_addend)
        result = fma(a, b, c, negate_product, negate_addend)
        assert result == expected, "fma(%08x, %08x, %08x, %d, %d) = %08x, expected %08x" % (
            a, b, c, negate_product, negate_addend, result, expected)


def test_random_cases_reach_edges():
    rng = random.Random(20261219)
    seen = set()
    for _ in range(30000):
        result = reference_fma(*random_case(rng))
        if result in (0x00000000, 0x80000000):
            seen.add("zero")
        elif result == 0x7FC00000:
            seen.add("nan")
        elif (result & 0x7FFFFFFF) == 0x7F800000:
            seen.add("inf")
        elif (result >> 23) & 0xFF == 1:
            seen.add("smallest binade")
    assert seen == {"zero", "nan", "inf", "smallest binade"}
