#!/usr/bin/env python3
# ============================================================================
#  clip_cases.py
#  Clip engine cases and expected fans from the model
# ============================================================================

"""python3 clip_cases.py OUTPUT [--seed N]

Writes one 32-bit hex word a line: the case count, then for every case a
record of RECORD_WORDS words (header, then the expected fan messages).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from pevensey_model import fp32                                  # noqa: E402
from pevensey_model.block import (                               # noqa: E402
    CLIP_MASK, CLIP_SHIFT, FAR, NEAR, VIEW_MASK, WEIGHTS, Config,
    clip_pass, clip_polygon, outcodes, transform_vertex,
)
from dataclasses import replace                                  # noqa: E402

HEADER_WORDS  = 48
MESSAGE_WORDS = 24
MESSAGES      = 16
RECORD_WORDS  = HEADER_WORDS + MESSAGES * MESSAGE_WORDS

# case kinds, for the bench's figures
KIND_OTHER     = 0
KIND_ONE_PLANE = 1
KIND_ONE_PASS  = 2

PLANE_NAMES = ("near", "far", "gb_left", "gb_right", "gb_bottom", "gb_top")


# ----------------------------------------------------------------------------
#  Triangles the assembler sends to the clip engine
# ----------------------------------------------------------------------------


def clip_planes(vertices):
    """Planes to clip, or None when the assembler would not send the triangle."""
    if any(v.non_finite for v in vertices):
        return None
    near_far = (1 << NEAR) | (1 << FAR)
    if any((v.w_zero or v.divide_flag) and not (v.outcodes & near_far) for v in vertices):
        return None
    if vertices[0].outcodes & vertices[1].outcodes & vertices[2].outcodes & VIEW_MASK:
        return None
    planes = 0
    for v in vertices:
        planes |= (v.outcodes >> CLIP_SHIFT) & CLIP_MASK
    return planes


def encode(value):
    return fp32.from_float(value)


def make_config(rng):
    scale_x = rng.choice([160.0, 320.0, 960.0, 1920.0])
    scale_y = rng.choice([120.0, 240.0, 540.0, 1080.0])
    return Config(
        sx=encode(scale_x), ox=encode(scale_x),
        sy=encode(-scale_y), oy=encode(scale_y),
        sz=encode(0.5), oz=encode(0.5),
        guard=rng.randint(1, 4),
    )


def random_vertex(rng, config, spread):
    w = rng.uniform(0.25, 4.0)
    band_x = 1 << config.guard_x
    band_y = 1 << config.guard_y
    x = rng.uniform(-spread * band_x, spread * band_x) * w
    y = rng.uniform(-spread * band_y, spread * band_y) * w
    z = rng.uniform(-spread, spread) * w
    if rng.random() < 0.15:
        w = -w
    return [encode(x), encode(y), encode(z), encode(w)]


def store_vertices(positions, config):
    return [transform_vertex(*position, config) for position in positions]


# ----------------------------------------------------------------------------
#  Expected messages
# ----------------------------------------------------------------------------


def out_vertex(vertex):
    return [vertex.screen_x & 0xFFFFFF, vertex.screen_y & 0xFFFFFF, vertex.screen_z,
            vertex.inv_w, vertex.b1, vertex.b2]


def expected_messages(vertices, planes, config):
    originals = [replace(v, b1=b1, b2=b2) for v, (b1, b2) in zip(vertices, WEIGHTS)]
    polygon, _ = clip_polygon(originals, planes, config)
    if polygon is None:
        return [[0, 1, 1, 0] + [0] * 18], "discard"
    if not polygon:
        return [[0, 1, 0, 0] + [0] * 18], "empty"
    messages = []
    for k in range(1, len(polygon) - 1):
        words = [1, int(k == len(polygon) - 2), 0, k - 1]
        for vertex in (polygon[0], polygon[k], polygon[k + 1]):
            words += out_vertex(vertex)
        messages.append(words)
    return messages, "fan%d" % len(polygon)


def record(case_number, config, positions, vertices, planes, kind, rng):
    slots = rng.sample(range(128), 3)
    tag = rng.randrange(256)
    entry = rng.randrange(128)
    record_index = rng.randrange(64)
    messages, outcome = expected_messages(vertices, planes, config)
    if len(messages) > MESSAGES:
        raise ValueError("case %d has %d messages" % (case_number, len(messages)))

    words = [case_number, config.sx, config.ox, config.sy, config.oy, config.sz, config.oz,
             config.factor_x, config.factor_y, planes,
             tag | entry << 8 | record_index << 16]
    words += slots
    for position in positions:
        words += list(position)
    for vertex in vertices:
        words += [vertex.screen_x & 0xFFFFFF, vertex.screen_y & 0xFFFFFF, vertex.screen_z, vertex.inv_w]
    words += [len(messages), kind]
    words += [vertex.outcodes for vertex in vertices]
    words += [0] * (HEADER_WORDS - len(words))
    for message in messages:
        words += message + [0] * (MESSAGE_WORDS - len(message))
    words += [0] * (RECORD_WORDS - len(words))
    return words, outcome


# ----------------------------------------------------------------------------
#  Case sets
# ----------------------------------------------------------------------------


def search(rng, accept, spread=1.6, tries=200000, config=None, scale=1.0):
    """A triangle the assembler sends to the clip engine whose planes pass accept."""
    for _ in range(tries):
        cfg = config or make_config(rng)
        positions = [random_vertex(rng, cfg, spread) for _ in range(3)]
        if scale != 1.0:
            positions = [[encode(fp32.to_float(value) * scale) for value in position]
                         for position in positions]
        vertices = store_vertices(positions, cfg)
        planes = clip_planes(vertices)
        if planes is None or planes == 0:
            continue
        if accept(planes, vertices, cfg):
            return cfg, positions, vertices, planes
    raise RuntimeError("no triangle found")


def outside_count(vertices, plane):
    return sum((v.outcodes >> (CLIP_SHIFT + plane)) & 1 for v in vertices)


def lone_vertex(vertices, plane):
    """The vertex alone on its side of the plane by the outcodes, or None."""
    sides = [(v.outcodes >> (CLIP_SHIFT + plane)) & 1 for v in vertices]
    for index in range(3):
        if sides[index] != sides[index - 1] and sides[index] != sides[(index + 1) % 3]:
            return index
    return None


def first_plane(planes):
    return (planes & -planes).bit_length() - 1


def outcome_of(vertices, planes, config):
    return expected_messages(vertices, planes, config)[1]


def planes_after_first(vertices, planes, config):
    """Later planes that some vertex of the first pass's polygon lies outside."""
    originals = [replace(v, b1=b1, b2=b2) for v, (b1, b2) in zip(vertices, WEIGHTS)]
    first = first_plane(planes)
    polygon = clip_pass(originals, first, config)
    if not polygon:
        return None
    needed = 0
    for v in polygon:
        needed |= (outcodes(v.x, v.y, v.z, v.w, config.guard_x, config.guard_y) >> CLIP_SHIFT) & CLIP_MASK
    return needed & planes & ~((2 << first) - 1)


def build(seed):
    rng = random.Random(seed)
    cases = []

    def add(found, kind, label):
        config, positions, vertices, planes = found
        cases.append((config, positions, vertices, planes, kind, label))

    # each plane alone, one and two vertices outside, each vertex alone
    for plane in range(6):
        for outside in (1, 2):
            for lone in range(3):
                add(search(rng, lambda p, v, c, plane=plane, outside=outside, lone=lone:
                           p == 1 << plane and outside_count(v, plane) == outside
                           and lone_vertex(v, plane) == lone),
                    KIND_ONE_PLANE, "%s_%d_out_%d" % (PLANE_NAMES[plane], outside, lone))

    # several planes, the first with each vertex alone
    for lone in range(3):
        add(search(rng, lambda p, v, c, lone=lone: bin(p).count("1") >= 2
                   and lone_vertex(v, first_plane(p)) == lone, spread=2.5),
            KIND_OTHER, "several_lone_%d" % lone)
    for _ in range(24):
        add(search(rng, lambda p, v, c: bin(p).count("1") >= 2, spread=2.5),
            KIND_OTHER, "several")
    for _ in range(6):
        add(search(rng, lambda p, v, c: bin(p).count("1") >= 3, spread=3.5),
            KIND_OTHER, "three_or_more")

    # everything clipped away: the near plane and a guard-band side each
    # hold part of the triangle, and no view plane rejects it whole
    for _ in range(4):
        config = make_config(rng)
        band = float(1 << config.guard_x)
        side = rng.choice((1.0, -1.0))
        w = rng.uniform(0.5, 2.0)
        y = rng.uniform(-0.5, 0.5) * w
        positions = [
            [encode(side * rng.uniform(-0.5, 0.5) * w), encode(y), encode(-rng.uniform(4.0, 6.0) * w), encode(w)],
            [encode(side * 2.0 * band * w), encode(y), encode(rng.uniform(-0.5, 0.5) * w), encode(w)],
            [encode(side * 2.0 * band * w), encode(y), encode(-5.0 * w), encode(w)],
        ]
        vertices = store_vertices(positions, config)
        planes = clip_planes(vertices)
        assert planes and outcome_of(vertices, planes, config) == "empty"
        cases.append((config, positions, vertices, planes, KIND_OTHER, "empty"))

    # R8: positions near 2e19 and 1e-20
    for scale in (2e19, 1e-20):
        for _ in range(4):
            add(search(rng, lambda p, v, c: outcome_of(v, p, c).startswith("fan"),
                       scale=scale, spread=2.0),
                KIND_OTHER, "scale_%g" % scale)

    # a non-finite intersection discards the primitive: num_x overflows
    for big in (3.0e38, 2.5e38):
        config = make_config(rng)
        positions = [[encode(big), encode(0.0), encode(0.0), encode(1.0e30)],
                     [encode(big), encode(1.0e29), encode(-3.0e30), encode(1.0e30)],
                     [encode(0.0), encode(0.0), encode(0.0), encode(1.0e30)]]
        vertices = store_vertices(positions, config)
        planes = clip_planes(vertices)
        assert planes and outcome_of(vertices, planes, config) == "discard"
        cases.append((config, positions, vertices, planes, KIND_OTHER, "discard"))

    # planes set with every vertex inside one of them
    config = make_config(rng)
    positions = [[encode(-0.5), encode(0.2), encode(-2.0), encode(1.0)],
                 [encode(0.5), encode(0.1), encode(0.5), encode(1.0)],
                 [encode(0.0), encode(0.6), encode(0.3), encode(1.0)]]
    vertices = store_vertices(positions, config)
    cases.append((config, positions, vertices, 0x3F, KIND_OTHER, "extra_planes"))

    # no plane at all gives the original triangle
    cases.append((config, positions, vertices, 0x00, KIND_OTHER, "no_planes"))

    # near and far together
    for _ in range(3):
        add(search(rng, lambda p, v, c: p & 0x3 == 0x3, spread=2.0),
            KIND_OTHER, "near_far")

    # Outcodes that disagree with the distances: z + w (or 2w + x) is
    # negative but below the smallest normal, so the distance is -0 and
    # inside. With the outside vertex first the early edge never crosses;
    # with it last the early edge crosses and the late edge is mispredicted.
    tiny_w = fp32.from_float(2.0 ** -125)
    tiny_z = 0x80000000 | (tiny_w + 1)
    tiny_x = 0x80000000 | (fp32.from_float(2.0 ** -124) + 1)
    gb_config = replace(config, guard=1)
    for plane_config, tiny in ((config, [encode(0.0), encode(0.0), tiny_z, tiny_w]),
                               (gb_config, [tiny_x, encode(0.0), encode(0.0), tiny_w])):
        far_side = [encode(-4.0), encode(0.2), encode(0.3), encode(1.0)] if tiny[0] != encode(0.0) \
            else [encode(0.1), encode(0.2), encode(-2.0), encode(1.0)]
        inside = [encode(0.1), encode(0.1), encode(0.1), encode(1.0)]
        for positions in ([far_side, inside, tiny], [tiny, inside, far_side]):
            vertices = store_vertices(positions, plane_config)
            planes = clip_planes(vertices)
            assert planes and lone_vertex(vertices, first_plane(planes)) == 1
            cases.append((plane_config, positions, vertices, planes, KIND_OTHER, "mispredicted"))

    # num_w overflows while X, Y, Z and 1/w of its point stay finite, so only
    # the numerator check discards the primitive in the fan pass
    for inside_z, inside_w, outside_z, outside_w in ((0xfcda84e3, 0x7f2eb4aa, 0xff3b9a88, 0x7b8b463c),
                                                     (0xfeeff8db, 0x7f430579, 0xff48e167, 0x7e559fdb)):
        positions = [[encode(0.0), encode(0.0), inside_z, inside_w],
                     [encode(0.0), encode(0.0), encode(0.0), encode(1.0)],
                     [encode(0.0), encode(0.0), outside_z, outside_w]]
        vertices = store_vertices(positions, config)
        planes = clip_planes(vertices)
        assert planes == 1 and outcome_of(vertices, planes, config) == "discard"
        cases.append((config, positions, vertices, planes, KIND_OTHER, "discard_w"))

    # a vertex exactly on the plane
    positions = [[encode(0.0), encode(0.0), encode(-1.0), encode(1.0)],
                 [encode(0.5), encode(0.0), encode(-3.0), encode(1.0)],
                 [encode(0.0), encode(0.5), encode(0.5), encode(1.0)]]
    vertices = store_vertices(positions, config)
    cases.append((config, positions, vertices, 0x01, KIND_OTHER, "on_plane"))

    # Several planes of which the first pass leaves none: the fan leaves from
    # that pass. The first has a vertex with a negative w, outside the near
    # plane and every guard-band plane.
    wide = Config(sx=encode(960.0), ox=encode(960.0), sy=encode(540.0), oy=encode(540.0),
                  sz=encode(0.5), oz=encode(0.5), guard=1)
    one_pass = [
        [[0.0, 0.0, 0.0, 1.0], [0.5, 0.0, 0.0, 1.0], [0.0, 0.5, -3.0, -1.0]],
        [[0.0, 0.0, 0.0, 1.0], [0.5, 0.0, 0.0, 1.0], [0.0, 0.5, 3.0, -1.0]],
        [[0.0, 0.5, -3.0, -1.0], [0.2, 0.1, 0.5, 2.0], [-0.5, 0.3, 0.1, 1.0]],
    ]
    for corners in one_pass:
        positions = [[encode(value) for value in corner] for corner in corners]
        vertices = store_vertices(positions, wide)
        planes = clip_planes(vertices)
        assert bin(planes).count("1") >= 2 and planes_after_first(vertices, planes, wide) == 0
        cases.append((wide, positions, vertices, planes, KIND_ONE_PASS, "one_pass"))
    for _ in range(4):
        add(search(rng, lambda p, v, c: bin(p).count("1") >= 2 and planes_after_first(v, p, c) == 0,
                   spread=2.5),
            KIND_ONE_PASS, "one_pass")

    # the new vertices of the near pass lie outside the gb right plane
    positions = [[encode(value) for value in corner]
                 for corner in ([0.0, 0.0, 0.0, 1.0], [0.5, 0.0, 0.0, 1.0], [12.0, 0.0, -3.0, 1.0])]
    vertices = store_vertices(positions, wide)
    planes = clip_planes(vertices)
    assert planes_after_first(vertices, planes, wide) == 1 << 3
    cases.append((wide, positions, vertices, planes, KIND_OTHER, "second_pass"))
    for _ in range(3):
        add(search(rng, lambda p, v, c: bool(planes_after_first(v, p, c)), spread=2.5),
            KIND_OTHER, "second_pass")

    # Vertices stored under one guard band and clipped under another. Their
    # outcodes decide the planes, but not whether a plane can be dropped.
    broad = replace(wide, guard=4)
    positions = [[encode(value) for value in corner]
                 for corner in ([0.0, 0.0, 0.0, 1.0], [8.0, 0.0, 0.0, 1.0], [0.0, 0.5, -3.0, -1.0])]
    for stored, clipped in ((broad, wide), (wide, broad)):
        assert stored.guard_x != clipped.guard_x
        vertices = store_vertices(positions, stored)
        planes = clip_planes(vertices)
        cases.append((clipped, positions, vertices, planes, KIND_OTHER, "stale_guard"))

    # A kept original lies outside a guard-band plane under the new band
    # only, and the new vertices inside it. With the stored outcodes the
    # plane would be dropped and the fan would differ.
    for stored_guard, clipped_guard, corners in (
            (3, 1, [[19.528112411499023, 1.33759343624115, -1.7821067571640015, -0.8970552086830139],
                    [2.8615150451660156, 2.316591262817383, -2.0247185230255127, -0.7560290694236755],
                    [-2.9398229122161865, -0.3580257296562195, 0.9367765188217163, 1.2205606698989868]]),
            (4, 2, [[-16.110572814941406, 2.9202113151550293, -0.082806795835495, -1.705905795097351],
                    [4.289934158325195, -2.8495967388153076, -1.5190571546554565, 1.294863224029541],
                    [8.013850212097168, -1.8993449211120605, 1.3446464538574219, 0.6809782981872559]])):
        stored = replace(wide, guard=stored_guard)
        clipped = replace(wide, guard=clipped_guard)
        positions = [[encode(value) for value in corner] for corner in corners]
        vertices = store_vertices(positions, stored)
        planes = clip_planes(vertices)
        cases.append((clipped, positions, vertices, planes, KIND_OTHER, "stale_guard"))

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="print the cases to stderr")
    options = parser.parse_args()

    rng = random.Random(options.seed + 1000)
    cases = build(options.seed)
    words = [len(cases)]
    for number, (config, positions, vertices, planes, kind, label) in enumerate(cases):
        case_words, outcome = record(number, config, positions, vertices, planes, kind, rng)
        words += case_words
        if options.list:
            print("case %3d  %-16s planes 0x%02x  %s" % (number, label, planes, outcome), file=sys.stderr)
    with open(options.output, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


if __name__ == "__main__":
    main()
