#!/usr/bin/env python3
# ============================================================================
#  gen_vectors.py
#  Vertex stage vectors from the reference model
# ============================================================================

"""Write random vertices and the store words the model expects for them.

Output files, one hexadecimal word per line:
  config.hex   sx, ox, sy, oy, sz, oz, G_x, G_y, then gx and gy
  vertices.hex 136-bit vertex beat, 128-bit clip word, 128-bit screen word
"""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from pevensey_model import fp32, recip  # noqa: E402

# ----------------------------------------------------------------------------
#  Vertex arithmetic
# ----------------------------------------------------------------------------


def snap(value):
    """Signed 16.8 fixed point of an FP32 encoding, as a 24-bit field."""
    if fp32.is_nan(value):
        return 0
    if fp32.is_inf(value):
        fixed = -(1 << 23) if fp32.sign_of(value) else (1 << 23) - 1
    else:
        scaled = fp32.to_fraction(fp32.flush(value)) * 256
        whole = scaled.numerator // scaled.denominator
        rest = scaled - whole
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
            whole += 1
        fixed = max(-(1 << 23), min((1 << 23) - 1, whole))
    return fixed & 0xFFFFFF


def outcodes(x, y, z, w, guard_x, guard_y):
    if not all(fp32.is_finite(v) for v in (x, y, z, w)):
        return 0
    xv, yv, zv, wv = (fp32.to_fraction(fp32.flush(v)) for v in (x, y, z, w))
    wide_x = wv * (1 << guard_x)
    wide_y = wv * (1 << guard_y)
    tests = [
        xv < -wv, xv > wv, yv < -wv, yv > wv, zv < -wv, zv > wv,
        xv < -wide_x, xv > wide_x, yv < -wide_y, yv > wide_y,
    ]
    return sum(1 << bit for bit, outside in enumerate(tests) if outside)


def transform(vertex, viewport, guard_x, guard_y):
    x, y, z, w = vertex
    sx, ox, sy, oy, sz, oz = viewport
    inv_w = recip.recip(w)
    screen_x = fp32.fma(fp32.mul(x, inv_w), sx, ox)
    screen_y = fp32.fma(fp32.mul(y, inv_w), sy, oy)
    screen_z = fp32.fma(fp32.mul(z, inv_w), sz, oz)

    non_finite = int(not all(fp32.is_finite(v) for v in vertex))
    w_zero = int(fp32.is_zero(w))
    divide_flag = int(not all(fp32.is_finite(v) for v in (inv_w, screen_x, screen_y, screen_z)))

    word = snap(screen_x)
    word |= snap(screen_y) << 24
    word |= screen_z << 48
    word |= inv_w << 80
    word |= outcodes(x, y, z, w, guard_x, guard_y) << 112
    word |= non_finite << 122
    word |= w_zero << 123
    word |= divide_flag << 124
    return word


# ----------------------------------------------------------------------------
#  Random vertices
# ----------------------------------------------------------------------------


def random_float(rng, scale):
    return fp32.from_float(rng.uniform(-scale, scale))


def random_vertex(rng):
    kind = rng.randrange(12)
    w = fp32.from_float(rng.uniform(0.1, 100.0))
    wv = fp32.to_float(w)
    if kind < 5:
        # inside the view volume
        coords = [fp32.from_float(rng.uniform(-wv, wv)) for _ in range(3)]
    elif kind < 8:
        # around the guard band
        coords = [fp32.from_float(rng.uniform(-20 * wv, 20 * wv)) for _ in range(3)]
    elif kind == 8:
        # exactly on a plane or a guard-band edge
        edge = fp32.from_float(wv * rng.choice([1, 2, 4, 8, 16]))
        coords = [edge ^ (rng.randrange(2) << 31), random_float(rng, wv), random_float(rng, wv)]
        rng.shuffle(coords)
    elif kind == 9:
        # special encodings
        specials = [0, 0x80000000, 0x00000001, 0x807FFFFF, fp32.POSITIVE_INF, fp32.NEGATIVE_INF,
                    0x7FC00000, 0xFFC00001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000]
        coords = [rng.choice(specials) if rng.randrange(3) == 0 else random_float(rng, wv)
                  for _ in range(3)]
        w = rng.choice(specials + [w, w, w])
    elif kind == 10:
        # raw bits
        coords = [rng.getrandbits(32) for _ in range(3)]
        w = rng.getrandbits(32)
    else:
        # tiny w, large screen coordinates and saturation
        w = fp32.from_float(rng.uniform(-1e-3, 1e-3))
        coords = [random_float(rng, 10.0) for _ in range(3)]
    return coords[0], coords[1], coords[2], w


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    width = rng.choice([640, 1920, 4096, 7680])
    height = rng.choice([480, 1080, 2160])
    viewport = (
        fp32.from_float(width / 2), fp32.from_float(width / 2),
        fp32.from_float(-height / 2), fp32.from_float(height / 2),
        fp32.from_float(0.5), fp32.from_float(0.5),
    )
    guard_x = rng.randrange(5)
    guard_y = rng.randrange(5)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        for value in viewport:
            handle.write("%08x\n" % value)
        handle.write("%08x\n" % fp32.from_float(float(1 << guard_x)))
        handle.write("%08x\n" % fp32.from_float(float(1 << guard_y)))
        handle.write("%08x\n" % guard_x)
        handle.write("%08x\n" % guard_y)

    with open(os.path.join(args.out, "vertices.hex"), "w") as handle:
        for _ in range(args.count):
            vertex = random_vertex(rng)
            slot = rng.randrange(128) if rng.randrange(40) else rng.randrange(128, 256)
            beat = vertex[0] | vertex[1] << 32 | vertex[2] << 64 | vertex[3] << 96 | slot << 128
            clip = vertex[0] | vertex[1] << 32 | vertex[2] << 64 | vertex[3] << 96
            screen = transform(vertex, viewport, guard_x, guard_y)
            handle.write("%034x%032x%032x\n" % (beat, clip, screen))


if __name__ == "__main__":
    main()
