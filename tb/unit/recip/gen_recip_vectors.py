#!/usr/bin/env python3
# ============================================================================
#  gen_recip_vectors.py
#  Vectors for the reciprocal unit testbench
# ============================================================================

"""Writes one vector a line: a expected (hex).

Expected values come from the reference model. Each one is also checked
against an evaluation of the interpolation formula on the table as committed
in rtl/pc_recip_table.sv, and any disagreement stops the generator.
"""

import argparse
import random
import re
import sys
from pathlib import Path

import numpy

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from pevensey_model import recip as model_recip  # noqa: E402

QUIET_NAN = 0x7FC00000
Y_LOW = 1 << 27
Y_HIGH = (1 << 28) - 1

# ----------------------------------------------------------------------------
#  Independent reference on the committed table
# ----------------------------------------------------------------------------


def read_table(path):
    pattern = re.compile(r"7'd(\d+):\s*\{c0, c1, c2\}\s*=\s*\{29'h([0-9a-f]+), 21'h([0-9a-f]+), 13'h([0-9a-f]+)\}")
    table = {}
    for match in pattern.finditer(Path(path).read_text()):
        table[int(match.group(1))] = tuple(int(match.group(k), 16) for k in (2, 3, 4))
    if sorted(table) != list(range(128)):
        raise SystemExit("table in %s is incomplete" % path)
    return [table[index] for index in range(128)]


def reference_recip(word, table):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF and fraction:
        return QUIET_NAN
    if exponent == 0:
        return (sign << 31) | 0x7F800000
    if exponent == 0xFF:
        return sign << 31
    if fraction == 0:
        biased = 254 - exponent
        return sign << 31 if biased <= 0 else (sign << 31) | (biased << 23)
    c0, c1, c2 = table[fraction >> 16]
    t = fraction & 0xFFFF
    y = c0 - ((c1 * t) >> 15) + ((c2 * ((t * t) >> 16)) >> 14)
    y = min(max(y, Y_LOW), Y_HIGH)
    kept = y >> 4
    rest = y & 0xF
    if rest > 8 or (rest == 8 and kept & 1):
        kept += 1
    carry = 0
    if kept == 1 << 24:
        kept = 1 << 23
        carry = 1
    biased = 253 - exponent + carry
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def all_fractions(table):
    """Unclamped y and the rounding rest of every nonzero fraction."""
    fractions = numpy.arange(1, 1 << 23, dtype=numpy.int64)
    coefficients = numpy.array(table, dtype=numpy.int64)[fractions >> 16]
    t = fractions & 0xFFFF
    u = (t * t) >> 16
    y = coefficients[:, 0] - ((coefficients[:, 1] * t) >> 15) + ((coefficients[:, 2] * u) >> 14)
    return fractions, y


# ----------------------------------------------------------------------------
#  Vectors
# ----------------------------------------------------------------------------


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def vectors(count, rng, table):
    words = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x7F7FFFFF,
        0x00800000, 0x80800000, 0x7F000000, 0x7E800000, 0x7E800001, 0x7E7FFFFF,
        0x7E000000, 0x7F000001, 0x3FFFFFFF, 0x3FC00000,
    ]
    exponents = [1, 2, 3, 126, 127, 128, 251, 252, 253, 254]

    # powers of two across the range
    for exponent in range(1, 255):
        words.append(pack(rng.getrandbits(1), exponent, 0))

    # segment edges and middles
    for index in range(128):
        for t in (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF):
            fraction = (index << 16) | t
            if fraction:
                words.append(pack(rng.getrandbits(1), rng.choice(exponents), fraction))

    # clamps, ties and carries found over every fraction
    fractions, y = all_fractions(table)
    clamped = numpy.clip(y, Y_LOW, Y_HIGH)
    interesting = {
        "clamp": fractions[(y < Y_LOW) | (y > Y_HIGH)],
        "tie": fractions[(clamped & 0xF) == 8],
        "carry": fractions[(clamped >> 4) + ((clamped & 0xF) >= 8) >= (1 << 24)],
        "near_tie": fractions[((clamped & 0xF) == 7) | ((clamped & 0xF) == 9)],
    }
    for name, found in interesting.items():
        picked = found if len(found) <= 400 else rng.sample(list(found), 400)
        for fraction in picked:
            words.append(pack(rng.getrandbits(1), rng.choice(exponents + [rng.randint(1, 254)]), int(fraction)))

    # random operands
    while len(words) < count:
        if rng.random() < 0.1:
            words.append(rng.getrandbits(32))
        else:
            words.append(pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", default=str(REPOSITORY / "rtl" / "pc_recip_table.sv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    table = read_table(args.table)
    if table != [tuple(entry) for entry in model_recip.TABLE]:
        print("table in %s differs from the model's table" % args.table)
        sys.exit(1)

    disagreements = 0
    lines = []
    for word in vectors(args.count, rng, table):
        expected = model_recip.recip(word)
        own = reference_recip(word, table)
        if own != expected:
            disagreements += 1
            if disagreements <= 10:
                print("model %08x, formula %08x for %08x" % (expected, own, word))
        lines.append("%08x %08x\n" % (word, expected))
    Path(args.out).write_text("".join(lines))
    print("%d vectors written to %s" % (len(lines), args.out))
    if disagreements:
        print("%d disagreements between the model and the formula" % disagreements)
        sys.exit(1)


if __name__ == "__main__":
    main()
