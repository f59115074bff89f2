#!/usr/bin/env python3
# ============================================================================
#  gen_fma_vectors.py
#  Vectors for the FMA lane unit testbench
# ============================================================================

"""Writes one vector a line: a b c negate_product negate_addend expected (hex).

Expected values come from the reference model. Each one is also checked
against an independent exact rational evaluation, and any disagreement stops
the generator.
"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from pevensey_model import fp32  # noqa: E402

QUIET_NAN = 0x7FC00000

# ----------------------------------------------------------------------------
#  Independent reference
# ----------------------------------------------------------------------------


def decode(word):
    """('nan' | 'inf' | 'num', sign, exact value) with denormals flushed."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "num", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "num", sign, -value if sign else value


def round_value(value, sign_if_zero):
    """Round a nonzero exact value by the block's rules."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** 24:
        magnitude /= 2
        exponent += 1
    while magnitude < 2 ** 23:
        magnitude *= 2
        exponent -= 1
    whole = magnitude.numerator // magnitude.denominator
    remainder = magnitude - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (whole & 0x7FFFFF)


def reference_fma(a, b, c, negate_product, negate_addend):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    product_sign = sign_a ^ sign_b ^ negate_product
    addend_sign = sign_c ^ negate_addend
    product_inf = "inf" in (kind_a, kind_b)
    product_zero = (kind_a == "num" and value_a == 0) or (kind_b == "num" and value_b == 0)
    if product_inf and product_zero:
        return QUIET_NAN
    if product_inf and kind_c == "inf" and product_sign != addend_sign:
        return QUIET_NAN
    if product_inf:
        return (product_sign << 31) | 0x7F800000
    if kind_c == "inf":
        return (addend_sign << 31) | 0x7F800000
    product = value_a * value_b
    if negate_product:
        product = -product
    addend = -value_c if negate_addend else value_c
    total = product + addend
    if total == 0:
        if product_zero and value_c == 0:
            return (product_sign & addend_sign) << 31
        return 0
    return round_value(total, 0)


# ----------------------------------------------------------------------------
#  Operand classes
# ----------------------------------------------------------------------------


def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


SPECIALS = [
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF,             # denormals
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0xFF812345, 0x7F800001, # NaNs
    0x3F800000, 0xBF800000,             # ones
    0x7F7FFFFF, 0x00800000, 0x80800001, # largest and smallest normal
    0x3FFFFFFF, 0x4B000001,
]


def random_word(rng):
    return rng.getrandbits(32)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_fraction(rng, bits):
    """Fraction with only the top bits set, so that products end in ties."""
    return (rng.getrandbits(bits) << (23 - bits)) & 0x7FFFFF


def vectors(count, rng):
    out = []

    # specials crossed with flags
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS[::3]:
                out.append((a, b, c, rng.getrandbits(1), rng.getrandbits(1)))

    # signed zero sums and multiplies
    for a in (0x00000000, 0x80000000, 0x00400000, 0x80000001):
        for b in (0x00000000, 0x80000000, 0x3F800000, 0xC0000000):
            for c in (0x00000000, 0x80000000, 0x00000010, 0x80000010):
                for flags in range(4):
                    out.append((a, b, c, flags & 1, flags >> 1))

    groups = [
        "random_bits", "random_normal", "near_product", "cancel", "ties",
        "add_ties", "overflow", "underflow", "far_addend", "far_product",
        "mul", "exact_cancel", "window_edge",
    ]
    per_group = max(1, (count - len(out)) // len(groups))
    for group in groups:
        for _ in range(per_group):
            np_flag = rng.getrandbits(1)
            nc_flag = rng.getrandbits(1)
            if group == "random_bits":
                a, b, c = random_word(rng), random_word(rng), random_word(rng)
            elif group == "random_normal":
                a, b, c = random_normal(rng, 64, 190), random_normal(rng, 64, 190), random_normal(rng, 1, 254)
            elif group == "near_product":
                a = random_normal(rng, 100, 150)
                b = random_normal(rng, 100, 150)
                product = fp32.to_fraction(a) * fp32.to_fraction(b)
                c = fp32.from_fraction(product) ^ (rng.getrandbits(3) if rng.random() < 0.5 else 0)
            elif group == "cancel":
                a = random_normal(rng, 100, 150)
                b = random_normal(rng, 100, 150)
                c = fp32.from_fraction(fp32.to_fraction(a) * fp32.to_fraction(b))
                c ^= rng.getrandbits(rng.randint(0, 23))
                nc_flag = np_flag ^ 1 ^ (c >> 31) ^ (a >> 31) ^ (b >> 31)
            elif group == "ties":
                a = pack(rng.getrandbits(1), rng.randint(100, 150), short_fraction(rng, 12))
                b = pack(rng.getrandbits(1), rng.randint(100, 150), short_fraction(rng, 13))
                c = rng.choice([0x80000000, 0x00000000, random_normal(rng, 40, 80)])
            elif group == "add_ties":
                a = random_normal(rng, 60, 190)
                exponent = (a >> 23) & 0xFF
                shift = rng.choice([23, 24, 25, 26, 48, 49, 50])
                c = pack(rng.getrandbits(1), max(1, exponent - shift), short_fraction(rng, rng.randint(0, 3)))
                b = 0x3F800000
            elif group == "overflow":
                a = pack(rng.getrandbits(1), rng.randint(190, 254), rng.getrandbits(23))
                exponent_b = 254 + 127 - ((a >> 23) & 0xFF) + rng.randint(-2, 1)
                b = pack(rng.getrandbits(1), min(254, max(1, exponent_b)),
                         rng.choice([0x7FFFFF, 0, rng.getrandbits(23)]))
                c = rng.choice([0, 0x80000000, random_normal(rng, 250, 254), pack(0, 254, 0x7FFFFF)])
            elif group == "underflow":
                a = pack(rng.getrandbits(1), rng.randint(1, 126), rng.getrandbits(23))
                target = rng.randint(-1, 1)
                exponent_b = 128 - ((a >> 23) & 0xFF) + target
                b = pack(rng.getrandbits(1), max(1, min(254, exponent_b)),
                         rng.choice([0x7FFFFF, 0x7FFFFE, 0, 1, rng.getrandbits(23)]))
                c = rng.choice([0, 0x80000000, 0x00800000, 0x80800000, 0x00800001, 0x80FFFFFF,
                                random_normal(rng, 1, 3)])
            elif group == "far_addend":
                a = random_normal(rng, 80, 170)
                b = random_normal(rng, 80, 170)
                product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
                c = pack(rng.getrandbits(1), max(1, min(254, product_exponent - rng.randint(20, 80))),
                         rng.choice([0, 1, rng.getrandbits(23)]))
            elif group == "far_product":
                a = random_normal(rng, 80, 170)
                b = random_normal(rng, 80, 170)
                product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
                c = pack(rng.getrandbits(1), max(1, min(254, product_exponent + rng.randint(1, 60))),
                         rng.choice([0, rng.getrandbits(23)]))
            elif group == "mul":
                a = random_normal(rng, 1, 254) if rng.random() < 0.9 else rng.choice(SPECIALS)
                b = random_normal(rng, 1, 254) if rng.random() < 0.9 else rng.choice(SPECIALS)
                c, np_flag, nc_flag = 0x80000000, 0, 0
            elif group == "exact_cancel":
                a = pack(rng.getrandbits(1), rng.randint(100, 150), short_fraction(rng, 10))
                b = pack(rng.getrandbits(1), rng.randint(100, 150), short_fraction(rng, 10))
                c = fp32.from_fraction(fp32.to_fraction(a) * fp32.to_fraction(b))
                nc_flag = np_flag ^ 1 ^ (c >> 31) ^ (a >> 31) ^ (b >> 31)
            else:
                a = random_normal(rng, 100, 150)
                b = random_normal(rng, 100, 150)
                product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
                offset = rng.choice([-27, -26, -25, -24, -2, -1, 0, 1, 2, 3, 22, 23, 24, 25, 26, 27, 47, 48, 49, 50])
                c = pack(rng.getrandbits(1), max(1, min(254, product_exponent - offset)), rng.getrandbits(23))
            out.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, np_flag, nc_flag))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    disagreements = 0
    lines = []
    for a, b, c, np_flag, nc_flag in vectors(args.count, rng):
        expected = fp32.fma(a, b, c, np_flag, nc_flag)
        own = reference_fma(a, b, c, np_flag, nc_flag)
        if own != expected:
            disagreements += 1
            if disagreements <= 10:
                print("model %08x, rational %08x for %08x %08x %08x %d %d"
                      % (expected, own, a, b, c, np_flag, nc_flag))
        lines.append("%08x %08x %08x %d %d %08x\n" % (a, b, c, np_flag, nc_flag, expected))
    Path(args.out).write_text("".join(lines))
    print("%d vectors written to %s" % (len(lines), args.out))
    if disagreements:
        print("%d disagreements between the model and the rational reference" % disagreements)
        sys.exit(1)


if __name__ == "__main__":
    main()
