# ============================================================================
#  test_block.py
#  Behaviour of the block model
# ============================================================================

import math
import pathlib
import random
import subprocess
import sys

import pytest

from pevensey_model import Block, fp32, run, unpack_beat
from pevensey_model.block import SNAP_HIGH, SNAP_LOW, guard_exponent

F = fp32.from_float
ONE = fp32.ONE

# 640 x 480 viewport, depth 0 to 1
VIEWPORT = (F(320.0), F(320.0), F(240.0), F(240.0), F(0.5), F(0.5))

# ----------------------------------------------------------------------------
#  Helpers
# ----------------------------------------------------------------------------


def encode(value):
    return value if isinstance(value, int) else F(value)


def vertex_word(x, y, z, w, slot):
    return (encode(x) | encode(y) << 32 | encode(z) << 64 | encode(w) << 96 | slot << 128)


def index_word(slot0, slot1, slot2, tag=0):
    return slot0 | slot1 << 8 | slot2 << 16 | tag << 24


def new_block(guard_minus_one=0, cull_word=0, viewport=VIEWPORT):
    block = Block()
    block.commit(*viewport, guard_minus_one, cull_word)
    return block


def draw(block, vertices, tag=0, first_slot=0):
    for number, position in enumerate(vertices):
        block.vertex(vertex_word(*position, first_slot + number))
    block.index(index_word(first_slot, first_slot + 1, first_slot + 2, tag))


def triangles(block):
    beats = [unpack_beat(beat) for beat in block.beats]
    return [beats[number:number + 3] for number in range(0, len(beats), 3)]


def counters(block):
    return tuple(block.counters[name] for name in ("vertex", "tri_in", "culled", "clipped", "tri_out"))


def assert_on_screen(block):
    for beat in map(unpack_beat, block.beats):
        assert fp32.is_finite(beat["z"]) and fp32.is_finite(beat["inv_w"])
        assert fp32.is_finite(beat["b1"]) and fp32.is_finite(beat["b2"])
        assert SNAP_LOW < beat["x"] < SNAP_HIGH and SNAP_LOW < beat["y"] < SNAP_HIGH


CCW = [(-0.5, -0.5, 0.0, 1.0), (0.5, -0.5, 0.0, 1.0), (0.0, 0.5, 0.0, 1.0)]
CW = [CCW[0], CCW[2], CCW[1]]
NEAR_CROSSING = [(-0.5, -0.5, -2.0, 1.0), (0.5, -0.5, 0.0, 1.0), (0.0, 0.5, 0.0, 1.0)]

# ----------------------------------------------------------------------------
#  Visible triangles and the cull
# ----------------------------------------------------------------------------


def test_visible_triangle_beats():
    block = new_block()
    draw(block, CCW, tag=0xA5, first_slot=4)

    half = F(0.5)
    expected = [
        (160 * 256, 120 * 256, 0x00000000, 0x00000000, 4, 0x5),
        (480 * 256, 120 * 256, ONE, 0x00000000, 5, 0xA),
        (320 * 256, 360 * 256, 0x00000000, ONE, 6, 0x0),
    ]
    assert len(block.beats) == 3
    for number, (x, y, b1, b2, slot, nibble) in enumerate(expected):
        beat = (x | y << 24 | half << 48 | ONE << 80 | b1 << 112 | b2 << 144
                | slot << 176 | number << 183 | 1 << 185 | 0 << 186 | 1 << 187 | nibble << 188)
        assert block.beats[number] == beat
    assert counters(block) == (3, 1, 0, 0, 1)
    assert block.errors == 0


def test_negative_coordinates_are_twos_complement():
    viewport = (F(320.0), F(0.0), F(240.0), F(0.0), F(0.5), F(0.5))
    block = new_block(viewport=viewport)
    draw(block, CCW)
    assert block.beats[0] & 0xFFFFFF == (-160 * 256) & 0xFFFFFF
    assert unpack_beat(block.beats[0])["y"] == -120 * 256


@pytest.mark.parametrize("cull_word, order, visible, front", [
    (0, CCW, True, 1),
    (0, CW, True, 0),
    (1, CCW, True, 1),
    (1, CW, False, 0),
    (2, CCW, False, 1),
    (2, CW, True, 0),
    (3, CCW, False, 1),
    (3, CW, False, 0),
    (5, CCW, False, 0),
    (5, CW, True, 1),
    (6, CW, False, 1),
    (7, CCW, False, 0),
    (7, CW, False, 1),
])
def test_cull_mode_and_winding(cull_word, order, visible, front):
    block = new_block(cull_word=cull_word)
    draw(block, order)
    if visible:
        assert [beat[0]["front"] for beat in triangles(block)] == [front]
        assert counters(block) == (3, 1, 0, 0, 1)
    else:
        assert block.beats == []
        assert counters(block) == (3, 1, 1, 0, 0)


@pytest.mark.parametrize("cull_word, fields", [
    (0, 0x009),
    (1, 0x049),
    (2, 0x089),
    (3, 0x0C9),
    (7, 0x1C9),
])
def test_status_fields(cull_word, fields):
    assert new_block(cull_word=cull_word).config.status_fields == fields


def pixel_vertex(x_pixel, y_pixel):
    # 128 x 128 viewport, so clip x = pixel / 64 - 1 exactly for these values
    return (x_pixel / 64 - 1, y_pixel / 64 - 1, 0.0, 1.0)


PIXEL_VIEWPORT = (F(64.0), F(64.0), F(64.0), F(64.0), F(1.0), F(0.0))


@pytest.mark.parametrize("corners, visible", [
    (((10.0, 10.0), (12.0, 10.0), (10.0, 12.0)), True),
    (((10.625, 10.0), (11.375, 10.0), (10.625, 12.0)), False),
    (((10.5, 10.0), (11.375, 10.0), (10.5, 12.0)), True),
    (((10.0, 10.625), (12.0, 10.625), (10.0, 11.375)), False),
    (((10.0, 10.0), (11.0, 11.0), (12.0, 12.0)), False),
])
def test_area_and_pixel_centre(corners, visible):
    block = new_block(viewport=PIXEL_VIEWPORT)
    draw(block, [pixel_vertex(*corner) for corner in corners])
    assert (len(block.beats) == 3) == visible
    assert block.counters["culled"] == (0 if visible else 1)


def test_trivial_reject_counts_as_culled():
    block = new_block()
    draw(block, [(2.0, 0.0, 0.0, 1.0), (3.0, 0.5, 0.0, 1.0), (1.5, -0.5, 0.0, 1.0)])
    assert block.beats == []
    assert counters(block) == (3, 1, 1, 0, 0)


# ----------------------------------------------------------------------------
#  Slots, errors and reset
# ----------------------------------------------------------------------------


def test_slot_errors_and_clear():
    block = new_block()
    block.vertex(vertex_word(0.0, 0.0, 0.0, 1.0, 200))
    assert block.errors == 0x1
    block.index(index_word(1, 2, 130))
    assert block.errors == 0x3
    block.index(index_word(1, 2, 3))
    assert block.errors == 0x7
    assert block.beats == []
    assert counters(block) == (1, 2, 0, 0, 0)

    block.commit(*VIEWPORT, 0, 0)
    assert block.errors == 0x7
    block.commit(*VIEWPORT, 0, 0, clear_errors=True)
    assert block.errors == 0


def test_out_of_range_slot_wins_over_unwritten():
    block = new_block()
    block.index(index_word(128, 1, 2))
    assert block.errors == 0x2


def test_dropped_vertex_keeps_slot_contents():
    # an out-of-range vertex after the batch and between two writes of a slot
    block = new_block()
    draw(block, CCW)
    block.vertex(vertex_word(0.9, 0.9, 0.0, 1.0, 0xFF))
    block.index(index_word(0, 1, 2, 1))
    block.vertex(vertex_word(0.25, -0.5, 0.0, 1.0, 0x80))
    block.index(index_word(0, 1, 2, 2))
    first, second, third = triangles(block)
    assert [beat["x"] for beat in second] == [beat["x"] for beat in first]
    assert [beat["x"] for beat in third] == [beat["x"] for beat in first]
    assert counters(block) == (5, 3, 0, 0, 3)
    assert block.errors == 0x1


def test_rewritten_slots_are_not_reused():
    block = new_block()
    draw(block, CCW)
    draw(block, [(x * 0.5, y * 0.5, z, w) for x, y, z, w in CCW])
    first, second = triangles(block)
    assert [beat["x"] for beat in first] == [160 * 256, 480 * 256, 320 * 256]
    assert [beat["x"] for beat in second] == [240 * 256, 400 * 256, 320 * 256]


def test_ring_of_three_slots():
    block = new_block()
    positions = [(math.cos(n * 2.4) * 0.8, math.sin(n * 2.4) * 0.8, 0.0, 1.0) for n in range(12)]
    expected = []
    for n, position in enumerate(positions):
        block.vertex(vertex_word(*position, n % 3))
        if n >= 2:
            block.index(index_word((n - 2) % 3, (n - 1) % 3, n % 3, n))
            expected.append([fp32.to_float(fp32.fma(fp32.mul(F(positions[m][0]), ONE), F(320.0), F(320.0)))
                             for m in (n - 2, n - 1, n)])
    found = triangles(block)
    assert len(found) == 10
    for beats, xs in zip(found, expected):
        assert [beat["x"] for beat in beats] == [round(x * 256) for x in xs]


def test_commit_marks_every_slot_unwritten():
    block = new_block()
    draw(block, NEAR_CROSSING)
    sent = len(block.beats)
    block.commit(*VIEWPORT, 1, 0)
    block.index(index_word(0, 1, 2))
    assert len(block.beats) == sent and block.errors == 0x4
    draw(block, NEAR_CROSSING)
    assert len(block.beats) == 2 * sent


def test_reset_core():
    block = new_block(guard_minus_one=3, cull_word=1)
    block.vertex(vertex_word(0.0, 0.0, 0.0, 1.0, 200))
    draw(block, CCW)
    block.reset_core()
    assert counters(block) == (0, 0, 0, 0, 0)
    assert block.errors == 0
    assert (block.config.guard_x, block.config.guard_y, block.config.cull_mode) == (1, 1, 0)

    block.index(index_word(0, 1, 2))
    assert block.errors == 0x4
    assert len(block.beats) == 3

    draw(block, CW)
    assert triangles(block)[-1][0]["front"] == 0
    assert [beat["x"] for beat in triangles(block)[-1]] == [-128, 0, 128]


# ----------------------------------------------------------------------------
#  Guard band
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("scale, offset, guard, expected", [
    (2048.0, 2048.0, 4, 3),
    (3840.0, 3840.0, 3, 2),
    (960.0, 960.0, 4, 4),
    (1.0, 0.0, 1, 1),
    (16384.0, 16384.0, 4, 0),
    (-2048.0, 2048.0, 4, 3),
    (4096.0, 24575.0, 4, 1),
    (4096.0, 24576.0, 4, 0),
    (float("nan"), 0.0, 4, 0),
    (1.0, float("inf"), 4, 0),
])
def test_guard_exponent(scale, offset, guard, expected):
    assert guard_exponent(F(scale), F(offset), guard) == expected


def test_guard_band_4096_wide_at_g4():
    viewport = (F(2048.0), F(2048.0), F(2048.0), F(2048.0), F(0.5), F(0.5))
    block = new_block(guard_minus_one=3, viewport=viewport)
    assert (block.config.guard_x, block.config.guard_y) == (3, 3)
    assert block.config.factor_x == F(8.0)

    draw(block, [(15.5, 0.0, 0.0, 1.0), (0.0, 0.5, 0.0, 1.0), (0.0, -0.5, 0.0, 1.0)])
    assert block.counters["clipped"] == 1
    assert_on_screen(block)
    assert max(beat["x"] for beats in triangles(block) for beat in beats) == 18432 * 256


def test_guard_band_7680_wide_at_g3():
    viewport = (F(3840.0), F(3840.0), F(2160.0), F(2160.0), F(0.5), F(0.5))
    block = new_block(guard_minus_one=2, viewport=viewport)
    assert (block.config.guard_x, block.config.guard_y) == (2, 3)

    draw(block, [(-7.0, 0.0, 0.0, 1.0), (0.0, 0.5, 0.0, 1.0), (0.0, -0.5, 0.0, 1.0)])
    assert block.counters["clipped"] == 1
    assert_on_screen(block)
    assert min(beat["x"] for beats in triangles(block) for beat in beats) == -3 * 3840 * 256


def test_guard_outcodes_follow_derived_exponent():
    viewport = (F(2048.0), F(2048.0), F(2048.0), F(2048.0), F(0.5), F(0.5))
    block = new_block(guard_minus_one=3, viewport=viewport)
    block.vertex(vertex_word(7.9, 0.0, 0.0, 1.0, 0))
    block.vertex(vertex_word(8.1, 0.0, 0.0, 1.0, 1))
    assert block.store[0].outcodes == 0b0000000010
    assert block.store[1].outcodes == 0b0010000010


# ----------------------------------------------------------------------------
#  Degenerate w
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("w", [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF])
def test_zero_and_denormal_w_inside_are_discarded(w):
    block = new_block()
    block.vertex(vertex_word(0x00000000, 0x00000000, 0x00000000, w, 0))
    block.vertex(vertex_word(*CCW[1], 1))
    block.vertex(vertex_word(*CCW[2], 2))
    stored = block.store[0]
    assert stored.w_zero and stored.divide_flag and stored.outcodes == 0
    block.index(index_word(0, 1, 2))
    assert block.beats == []
    assert counters(block) == (3, 1, 0, 0, 0)


def test_zero_w_outside_near_is_clipped():
    block = new_block()
    draw(block, [(-0.5, 0.0, -1.0, 0.0), CCW[1], CCW[2]])
    assert block.store[0].w_zero and block.store[0].outcodes & (1 << 4)
    assert counters(block) == (3, 1, 0, 1, 2)
    assert_on_screen(block)


def test_non_finite_position_discards():
    for bad in (0x7FC00000, 0xFF800000):
        block = new_block()
        draw(block, [(bad, 0.0, 0.0, 1.0), CCW[1], CCW[2]])
        assert block.beats == [] and counters(block) == (3, 1, 0, 0, 0)


def test_divide_flag_outside_near_and_far_is_kept():
    block = new_block()
    draw(block, [(0.0, 0.0, 2.0, 0x00000001), CCW[1], CCW[2]])
    assert block.store[0].divide_flag and block.store[0].outcodes & (1 << 5)
    assert block.counters["clipped"] == 1
    assert_on_screen(block)


def test_point_at_infinity_outside_guard_band_is_clipped():
    block = new_block()
    draw(block, [(1.0, 0.0, 0.0, 0.0), (0.0, 0.0, 0.0, 1.0), (0.0, 0.5, 0.0, 1.0)])
    stored = block.store[0]
    assert stored.w_zero and not stored.outcodes & (0x3 << 4) and stored.outcodes & (1 << 7)
    assert block.counters["clipped"] == 1 and block.counters["tri_out"] >= 1
    assert_on_screen(block)


@pytest.mark.parametrize("w", [0x00000000, 0x00000001])
def test_flagged_vertex_inside_every_clip_plane_is_discarded(w):
    block = new_block()
    draw(block, [(0.0, 0.0, 0.0, w), CCW[1], CCW[2]])
    assert not block.store[0].outcodes & (0x3F << 4)
    assert block.beats == [] and counters(block) == (3, 1, 0, 0, 0)


# ----------------------------------------------------------------------------
#  Clipping
# ----------------------------------------------------------------------------


def shared_edge_point(block):
    """Screen x, y, z and 1/w of the one vertex with b2 = 0 and 0 < b1 < 1."""
    points = set()
    for triangle in triangles(block):
        for beat in triangle:
            if beat["b2"] == 0 and beat["b1"] not in (0, ONE):
                points.add((beat["x"], beat["y"], beat["z"], beat["inv_w"]))
    assert len(points) == 1
    return points.pop()


def test_shared_edge_gives_one_point():
    inside = (0.3, -0.2, 0.1, 1.0)
    behind = (-0.35, 0.45, -2.7, 1.3)
    third = (0.1, 0.6, 0.2, 1.0)
    wide = (7.0, 0.6, 0.2, 1.0)

    first = new_block()
    draw(first, [inside, behind, third])
    second = new_block()
    draw(second, [behind, inside, wide])
    assert first.counters["clipped"] == 1 and second.counters["clipped"] == 1
    assert second.store[2].outcodes & (1 << 7)
    assert shared_edge_point(first) == shared_edge_point(second)


def test_near_clip_fan():
    block = new_block()
    draw(block, NEAR_CROSSING, tag=0x3C, first_slot=7)
    assert counters(block) == (3, 1, 0, 1, 2)

    half = F(0.5)
    first, second = triangles(block)
    assert [(b["x"], b["y"]) for b in first] == [(240 * 256, 240 * 256), (320 * 256, 120 * 256),
                                                  (480 * 256, 120 * 256)]
    assert [(b["x"], b["y"]) for b in second] == [(240 * 256, 240 * 256), (480 * 256, 120 * 256),
                                                   (320 * 256, 360 * 256)]
    assert [(b["b1"], b["b2"]) for b in first] == [(0, half), (half, 0), (ONE, 0)]
    assert [(b["b1"], b["b2"]) for b in second] == [(0, half), (ONE, 0), (0, ONE)]
    assert [b["z"] for b in first] == [0, 0, half]
    for fan_index, beats in enumerate((first, second)):
        assert [b["slot"] for b in beats] == [7, 8, 9]
        assert [b["number"] for b in beats] == [0, 1, 2]
        assert [b["nibble"] for b in beats] == [0xC, 0x3, fan_index]
        assert {(b["clipped"], b["front"], b["inv_w"]) for b in beats} == {(1, 1, ONE)}
        assert {b["last"] for b in beats} == {fan_index}


def test_fan_wholly_culled():
    block = new_block(cull_word=1)
    draw(block, [NEAR_CROSSING[0], NEAR_CROSSING[2], NEAR_CROSSING[1]])
    assert block.beats == []
    assert counters(block) == (3, 1, 2, 1, 0)


@pytest.mark.parametrize("cull_word", [3, 7])
def test_cull_all_takes_fans_and_rejects(cull_word):
    block = new_block(cull_word=cull_word)
    draw(block, NEAR_CROSSING)
    draw(block, [NEAR_CROSSING[0], NEAR_CROSSING[2], NEAR_CROSSING[1]])
    assert counters(block) == (6, 2, 4, 2, 0)

    # rejected once, discarded before the cull, never clipped or sent
    draw(block, [(2.0, 0.0, 0.0, 1.0), (3.0, 0.5, 0.0, 1.0), (1.5, -0.5, 0.0, 1.0)])
    block.index(index_word(0, 1, 90))
    draw(block, [(0.1, 0.1, 0.0, 1.0), (F(float("nan")), 0.2, 0.0, 1.0), (0.3, 0.0, 0.0, 1.0)])
    assert counters(block) == (12, 5, 5, 2, 0)
    assert block.errors == 0x4 and block.beats == []


def test_cull_all_between_commits():
    block = new_block(cull_word=3)
    draw(block, CCW)
    draw(block, NEAR_CROSSING)
    block.commit(*VIEWPORT, 0, 1)
    draw(block, CCW)
    draw(block, CW)
    draw(block, NEAR_CROSSING)
    block.commit(*VIEWPORT, 0, 3)
    draw(block, CW)
    assert [beats[0]["clipped"] for beats in triangles(block)] == [0, 1, 1]
    assert counters(block) == (18, 6, 5, 2, 3)


def test_last_fan_triangle_alone_culled():
    # vertices 1 and 2 share a screen position, so the second fan triangle has no area
    block = new_block(viewport=(F(64.0), F(64.0), F(64.0), F(64.0), F(0.5), F(0.5)))
    draw(block, [(0.0625, 0.5, -2.0, 1.0), (-0.625, 1.0, 0.5, 1.0), (-0.625, 1.0, 0.0, 1.0)])
    assert counters(block) == (3, 1, 1, 1, 1)
    (beats,) = triangles(block)
    assert [(b["last"], b["clipped"]) for b in beats] == [(1, 1)] * 3
    assert beats[2]["nibble"] == 0


def test_polygon_emptied_by_later_plane():
    block = new_block()
    draw(block, [(5.0, 0.0, 0.0, 1.0), (5.0, 1.0, 0.0, 1.0), (0.0, 0.0, -3.0, 1.0)])
    assert counters(block) == (3, 1, 0, 1, 0)
    assert block.beats == []


def test_non_finite_intersection_discards_primitive():
    viewport = (F(2e38), F(0.0), F(1.0), F(0.0), F(0.5), F(0.5))
    block = new_block(viewport=viewport)
    draw(block, [(10.0, 0.0, -3.0, 1.0), (0.001, 0.0, 0.0, 1.0), (0.0, 0.001, 0.0, 1.0)])
    assert block.store[0].divide_flag
    assert counters(block) == (3, 1, 0, 1, 0)
    assert block.beats == []


@pytest.mark.parametrize("scale", [2e19, 4e19, 1e-20, 3e-30])
def test_large_and_small_positions_clip_on_screen(scale):
    reference = new_block()
    draw(reference, NEAR_CROSSING)
    block = new_block()
    draw(block, [tuple(c * scale for c in vertex) for vertex in NEAR_CROSSING])

    assert counters(block) == counters(reference)
    assert_on_screen(block)
    for beats, reference_beats in zip(triangles(block), triangles(reference)):
        for beat, expected in zip(beats, reference_beats):
            assert abs(beat["x"] - expected["x"]) <= 1 and abs(beat["y"] - expected["y"]) <= 1
            assert beat["z"] == expected["z"]
            inverse = fp32.to_float(beat["inv_w"]) * scale
            assert inverse == pytest.approx(fp32.to_float(expected["inv_w"]), rel=1e-6)


def test_unscaled_products_would_fail():
    # the distance and position products of the 2e19 case overflow without the scaling
    assert fp32.is_inf(fp32.mul(F(2e19), F(2e19)))
    assert fp32.mul(F(1e-20), F(1e-20)) == 0


def test_every_plane_clipped():
    viewport = (F(64.0), F(64.0), F(64.0), F(64.0), F(0.5), F(0.5))
    block = new_block(viewport=viewport)
    draw(block, [(-9.0, -9.0, -3.0, 1.0), (9.0, -9.0, 3.0, 1.0), (0.0, 9.0, 0.0, 1.0)])
    assert block.counters["clipped"] == 1
    assert 3 <= block.largest_polygon <= 9
    assert block.counters["tri_out"] >= 1
    assert_on_screen(block)
    fan = triangles(block)
    assert [beats[2]["nibble"] for beats in fan] == list(range(len(fan)))


# ----------------------------------------------------------------------------
#  Random traffic
# ----------------------------------------------------------------------------


def test_random_traffic_invariants():
    rng = random.Random(11)
    block = new_block(guard_minus_one=1, cull_word=1)
    for n in range(1500):
        slot = rng.randrange(16)
        w = rng.uniform(0.2, 3.0) * (1 if rng.random() < 0.9 else -1)
        reach = rng.choice([0.9, 1.5, 6.0])
        position = [rng.uniform(-reach, reach) * abs(w) for _ in range(3)] + [w]
        block.vertex(vertex_word(*position, slot))
        if n >= 3:
            block.index(index_word(rng.randrange(16), rng.randrange(16), rng.randrange(16), n & 0xFF))

    assert block.largest_polygon <= 9
    assert block.counters["clipped"] > 100 and block.counters["culled"] > 100
    assert_on_screen(block)

    grouped = {}
    for number, beats in enumerate(triangles(block)):
        assert [b["number"] for b in beats] == [0, 1, 2]
        source = block.beat_sources[3 * number]
        grouped.setdefault(source, []).append(beats)
    assert list(grouped) == sorted(grouped)
    for fan in grouped.values():
        assert [beats[0]["last"] for beats in fan] == [0] * (len(fan) - 1) + [1]
        assert all(beats[0]["last"] == beats[2]["last"] for beats in fan)
        if fan[0][0]["clipped"] == 0:
            assert len(fan) == 1
    assert block.counters["tri_out"] == len(block.beats) // 3


# ----------------------------------------------------------------------------
#  Event lists
# ----------------------------------------------------------------------------


def test_run_and_command_line(tmp_path):
    events = [("commit", *VIEWPORT, 0, 1)]
    events += [("vertex", vertex_word(*position, slot)) for slot, position in enumerate(NEAR_CROSSING)]
    events += [("index", index_word(0, 1, 2, 0x42)), ("reset",), ("index", index_word(0, 1, 2))]
    block = run(events)
    assert len(block.beats) == 6 and block.errors == 0x4

    text = ["# near crossing", "commit %x %x %x %x %x %x 0 1" % VIEWPORT]
    text += ["vertex %x" % event[1] for event in events[1:4]]
    text += ["index %x" % index_word(0, 1, 2, 0x42), "reset", "index %x" % index_word(0, 1, 2)]
    path = tmp_path / "events.txt"
    path.write_text("\n".join(text) + "\n")
    completed = subprocess.run(
        [sys.executable, "-m", "pevensey_model", str(path), "--summary"],
        capture_output=True, text=True, check=True,
        cwd=str(pathlib.Path(__file__).resolve().parent.parent),
    )
    assert completed.stdout.split() == ["%048x" % beat for beat in block.beats]
    assert "errors   4" in completed.stderr
