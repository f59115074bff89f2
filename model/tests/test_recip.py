# ============================================================================
#  test_recip.py
#  Reciprocal table, accuracy and special cases
# ============================================================================

import pathlib
import random
import subprocess
import sys
from fractions import Fraction

import pytest

from pevensey_model import fp32, recip as recip_module
from pevensey_model.recip import recip

F = fp32.from_float
MODEL = pathlib.Path(__file__).resolve().parent.parent

SPECIAL_CASES = [
    (0x7FC00000, 0x7FC00000),
    (0xFFC00001, 0x7FC00000),
    (0x7F800001, 0x7FC00000),
    (0x00000000, 0x7F800000),
    (0x80000000, 0xFF800000),
    (0x00000001, 0x7F800000),
    (0x807FFFFF, 0xFF800000),
    (0x7F800000, 0x00000000),
    (0xFF800000, 0x80000000),
    (F(1.0), F(1.0)),
    (F(-2.0), F(-0.5)),
    (F(0.25), F(4.0)),
    (F(2.0 ** 126), 0x00800000),
    (F(-(2.0 ** 126)), 0x80800000),
    (F(2.0 ** 127), 0x00000000),
    (F(-(2.0 ** 127)), 0x80000000),
    (0x7F7FFFFF, 0x00000000),
    (0xFEC00000, 0x80000000),
    (0x00800000, F(2.0 ** 126)),
    (0x00C00000, (125 + 127) << 23 | recip(F(1.5)) & 0x7FFFFF),
]


@pytest.mark.parametrize("operand, expected", SPECIAL_CASES)
def test_special_cases(operand, expected):
    assert recip(operand) == expected


def test_table_fits_widths():
    for c0, c1, c2 in recip_module.TABLE:
        assert 0 <= c0 < 1 << 29
        assert 0 <= c1 < 1 << 21
        assert 0 <= c2 < 1 << 13


def test_segment_polynomial_meets_nodes():
    width = Fraction(1, 128)
    sqrt3 = recip_module.SQRT3
    for index in (0, 37, 127):
        c0, c1, c2 = recip_module.segment_coefficients(index)
        for node in (width / 2 * (1 - sqrt3 / 2), width / 2, width / 2 * (1 + sqrt3 / 2)):
            exact = 1 / (1 + index * width + node)
            assert c0 - c1 * node + c2 * node * node == exact


def test_worst_error_below_one_ulp():
    worst, fraction = recip_module.worst_error()
    print("recip worst error %.4f ulp at fraction 0x%06x" % (float(worst), fraction))
    assert worst < 1


def test_exponent_and_sign_handling():
    rng = random.Random(5)
    for _ in range(2000):
        fraction = rng.getrandbits(23) | 1
        exponent = rng.randint(1, 254)
        sign = rng.getrandbits(1)
        operand = (sign << 31) | (exponent << 23) | fraction
        mantissa_result = recip((127 << 23) | fraction)
        result = recip(operand)
        biased = 253 - exponent + (1 if (mantissa_result >> 23) & 0xFF == 127 else 0)
        if biased <= 0:
            assert result == sign << 31
        else:
            assert result == (sign << 31) | (biased << 23) | (mantissa_result & 0x7FFFFF)


def test_committed_table_matches_model():
    completed = subprocess.run(
        [sys.executable, str(MODEL / "gen_recip_table.py"), "--check"],
        capture_output=True, text=True,
    )
    assert completed.returncode == 0, completed.stdout + completed.stderr
