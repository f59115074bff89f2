#!/usr/bin/env python3
# ============================================================================
#  gen_cull_vectors.py
#  Cull vectors for the assembler testbench
# ============================================================================

"""Writes one triangle a line as 40 hex digits (160 bits), high bits first:

    [159:144] outcome bits, two per (cull mode, front_cw) pair
    [143:0]   X0 Y0 X1 Y1 X2 Y2, 24 bits each, X0 in the top field

The pair index is mode * 2 + front_cw for modes 0 (none), 1 (back),
2 (front) and 3 (all). Each pair holds (visible << 1) | front facing, as the
reference model's cull test gives them.
"""

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from pevensey_model.block import Config, Vertex, cull_test  # noqa: E402

MODES = 4

LOW = -(1 << 23)
HIGH = (1 << 23) - 1


def clamp(value):
    return min(max(value, LOW), HIGH)


def random_triangle(generator):
    """Coordinates in 1/256 pixel, mixing the cases that the cull separates."""
    kind = generator.randrange(6)
    if kind == 0:
        # small, around pixel centres
        centre_x = generator.randrange(-64, 64) * 256 + 128
        centre_y = generator.randrange(-64, 64) * 256 + 128
        return [(clamp(centre_x + generator.randrange(-300, 300)),
                 clamp(centre_y + generator.randrange(-300, 300))) for _ in range(3)]
    if kind == 1:
        # degenerate: collinear or repeated
        x0, y0 = generator.randrange(-5000, 5000), generator.randrange(-5000, 5000)
        dx, dy = generator.randrange(-300, 300), generator.randrange(-300, 300)
        steps = (0, generator.randrange(-3, 4), generator.randrange(-3, 4))
        return [(clamp(x0 + s * dx), clamp(y0 + s * dy)) for s in steps]
    if kind == 2:
        # extremes of the 16.8 range, exercising the full product width
        picks = (LOW, HIGH, LOW + 1, HIGH - 1, 0)
        return [(generator.choice(picks), generator.choice(picks)) for _ in range(3)]
    if kind == 3:
        # thin slivers between pixel centres
        row = generator.randrange(-100, 100) * 256
        return [(generator.randrange(-4000, 4000), clamp(row + 129 + generator.randrange(0, 250)))
                for _ in range(3)]
    if kind == 4:
        # large random
        return [(generator.randrange(LOW, HIGH + 1), generator.randrange(LOW, HIGH + 1))
                for _ in range(3)]
    # medium random
    return [(generator.randrange(-20000, 20000), generator.randrange(-20000, 20000))
            for _ in range(3)]


def outcome(points, mode, front_cw):
    config = Config(cull_mode=mode, front_cw=front_cw)
    vertices = [Vertex(0, 0, 0, 0, x, y, 0, 0) for x, y in points]
    visible, front = cull_test(vertices, config)
    return (int(visible) << 1) | int(front)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    with open(options.output, "w") as output:
        for _ in range(options.count):
            points = random_triangle(generator)
            bits = 0
            for mode in range(MODES):
                for front_cw in range(2):
                    bits |= outcome(points, mode, front_cw) << (2 * (mode * 2 + front_cw))
            word = bits
            for x, y in points:
                word = (word << 24) | (x & 0xFFFFFF)
                word = (word << 24) | (y & 0xFFFFFF)
            output.write("%040x\n" % word)


if __name__ == "__main__":
    main()
