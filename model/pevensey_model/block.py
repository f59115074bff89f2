# ============================================================================
#  block.py
#  Transaction-level model of the clipper and culler
# ============================================================================

"""Block model driven by accepted transfers in acceptance order.

A vertex and an index beat accepted in the same cycle are applied vertex
first. A commit is applied where the core applies it, between the transfers
accepted before and after it. Results are in ``beats`` (192-bit integers in
output order), ``counters`` and ``errors``.
"""

from dataclasses import dataclass, field, replace

from . import fp32
from .recip import recip

SLOTS = 128

# outcode bits
LEFT      = 0
RIGHT     = 1
BOTTOM    = 2
TOP       = 3
NEAR      = 4
FAR       = 5
GB_LEFT   = 6
GB_RIGHT  = 7
GB_BOTTOM = 8
GB_TOP    = 9

VIEW_MASK  = 0x03F
CLIP_SHIFT = 4
CLIP_MASK  = 0x3F

# cull modes
CULL_NONE  = 0
CULL_BACK  = 1
CULL_FRONT = 2
CULL_ALL   = 3

# error bits
ERROR_VERTEX_SLOT = 0x1
ERROR_INDEX_SLOT  = 0x2
ERROR_UNWRITTEN   = 0x4

SNAP_LOW  = -(1 << 23)
SNAP_HIGH = (1 << 23) - 1

WEIGHTS = (
    (fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO),
    (fp32.ONE, fp32.POSITIVE_ZERO),
    (fp32.POSITIVE_ZERO, fp32.ONE),
)

COUNTER_NAMES = ("vertex", "tri_in", "culled", "clipped", "tri_out")

# ----------------------------------------------------------------------------
#  Configuration
# ----------------------------------------------------------------------------


def guard_term_fits(value, shift):
    """floor(|value| 2^shift) if it is finite and below 2^24, else None."""
    if not fp32.is_finite(value):
        return None
    term = abs(fp32.to_fraction(fp32.flush(value))) * (1 << shift)
    term = term.numerator // term.denominator
    if term >= 1 << 24:
        return None
    return term


def guard_exponent(scale, offset, guard):
    """Largest g' in 1..guard with floor(|s| 2^(g'+9)) + floor(|o| 2^9) < 2^24, else 0."""
    offset_term = guard_term_fits(offset, 9)
    if offset_term is None:
        return 0
    for exponent in range(guard, 0, -1):
        scale_term = guard_term_fits(scale, exponent + 9)
        if scale_term is not None and scale_term + offset_term < 1 << 24:
            return exponent
    return 0


def power_of_two(exponent):
    return (127 + exponent) << 23


@dataclass
class Config:
    sx: int = fp32.ONE
    ox: int = fp32.POSITIVE_ZERO
    sy: int = fp32.ONE
    oy: int = fp32.POSITIVE_ZERO
    sz: int = fp32.ONE
    oz: int = fp32.POSITIVE_ZERO
    guard: int = 1
    cull_mode: int = CULL_NONE
    front_cw: int = 0
    guard_x: int = field(init=False)
    guard_y: int = field(init=False)

    def __post_init__(self):
        self.guard_x = guard_exponent(self.sx, self.ox, self.guard)
        self.guard_y = guard_exponent(self.sy, self.oy, self.guard)

    @property
    def factor_x(self):
        return power_of_two(self.guard_x)

    @property
    def factor_y(self):
        return power_of_two(self.guard_y)

    @property
    def status_fields(self):
        """STATUS[11:3]: guard exponents x and y, cull mode, winding."""
        return self.guard_x | self.guard_y << 3 | self.cull_mode << 6 | self.front_cw << 8


# ----------------------------------------------------------------------------
#  Vertex arithmetic
# ----------------------------------------------------------------------------


def snap(value):
    """Signed 16.8 fixed point, ties to even, saturating, NaN to 0."""
    if fp32.is_nan(value):
        return 0
    if fp32.is_inf(value):
        return SNAP_LOW if fp32.sign_of(value) else SNAP_HIGH
    quotient, remainder = divmod(fp32.to_scaled(value), 1 << 141)
    if remainder > 1 << 140 or (remainder == 1 << 140 and quotient & 1):
        quotient += 1
    return min(max(quotient, SNAP_LOW), SNAP_HIGH)


def outcodes(x, y, z, w, guard_x, guard_y):
    """Ten outcode bits by exact comparison of the flushed inputs."""
    if not all(fp32.is_finite(value) for value in (x, y, z, w)):
        return 0
    x, y, z, w = (fp32.to_scaled(value) for value in (x, y, z, w))
    band_x = w << guard_x
    band_y = w << guard_y
    tests = (
        x < -w, x > w, y < -w, y > w, z < -w, z > w,
        x < -band_x, x > band_x, y < -band_y, y > band_y,
    )
    return sum(1 << bit for bit, outside in enumerate(tests) if outside)


@dataclass
class Vertex:
    """A stored vertex: clip-space encodings and its screen word."""
    x: int
    y: int
    z: int
    w: int
    screen_x: int
    screen_y: int
    screen_z: int
    inv_w: int
    outcodes: int = 0
    non_finite: bool = False
    w_zero: bool = False
    divide_flag: bool = False
    b1: int = fp32.POSITIVE_ZERO
    b2: int = fp32.POSITIVE_ZERO

    def component(self, index):
        return (self.x, self.y, self.z, self.w, self.b1, self.b2)[index]


def transform_vertex(x, y, z, w, config):
    rw = recip(w)
    px = fp32.mul(x, rw)
    py = fp32.mul(y, rw)
    pz = fp32.mul(z, rw)
    screen_x = fp32.fma(px, config.sx, config.ox)
    screen_y = fp32.fma(py, config.sy, config.oy)
    screen_z = fp32.fma(pz, config.sz, config.oz)

    return Vertex(
        x=x, y=y, z=z, w=w,
        screen_x=snap(screen_x),
        screen_y=snap(screen_y),
        screen_z=screen_z,
        inv_w=rw,
        outcodes=outcodes(x, y, z, w, config.guard_x, config.guard_y),
        non_finite=not all(fp32.is_finite(value) for value in (x, y, z, w)),
        w_zero=fp32.is_zero(w),
        divide_flag=not all(fp32.is_finite(value) for value in (rw, screen_x, screen_y, screen_z)),
    )


# ----------------------------------------------------------------------------
#  Cull
# ----------------------------------------------------------------------------


def doubled_area(vertices):
    (x0, y0), (x1, y1), (x2, y2) = ((v.screen_x, v.screen_y) for v in vertices)
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def covers_pixel_center(vertices):
    for axis in ("screen_x", "screen_y"):
        values = [getattr(v, axis) for v in vertices]
        first = -((128 - min(values)) // 256)
        last = (max(values) - 128) // 256
        if first > last:
            return False
    return True


def cull_test(vertices, config):
    """(visible, front facing) of a triangle of screen vertices."""
    area = doubled_area(vertices)
    if area == 0:
        return False, 0
    front = int((area > 0) != bool(config.front_cw))
    if config.cull_mode == CULL_BACK and not front:
        return False, front
    if config.cull_mode == CULL_FRONT and front:
        return False, front
    if config.cull_mode == CULL_ALL:
        return False, front
    return covers_pixel_center(vertices), front


# ----------------------------------------------------------------------------
#  Clip arithmetic
# ----------------------------------------------------------------------------


def plane_distance(plane, vertex, config):
    """Plane 0 to 5 in clipping order: near, far, gb left, gb right, gb bottom, gb top."""
    if plane == 0:
        return fp32.fma(vertex.w, fp32.ONE, vertex.z)
    if plane == 1:
        return fp32.fma(vertex.w, fp32.ONE, vertex.z, negate_addend=1)
    if plane == 2:
        return fp32.fma(vertex.w, config.factor_x, vertex.x)
    if plane == 3:
        return fp32.fma(vertex.w, config.factor_x, vertex.x, negate_addend=1)
    if plane == 4:
        return fp32.fma(vertex.w, config.factor_y, vertex.y)
    return fp32.fma(vertex.w, config.factor_y, vertex.y, negate_addend=1)


def is_inside(distance):
    return fp32.sign_of(distance) == 0 or (distance & 0x7FFFFFFF) == 0


def scale_distance(distance, top_exponent):
    if fp32.is_zero(distance):
        return fp32.flush(distance)
    exponent = fp32.exponent_of(distance) - top_exponent + 127
    if exponent <= 0:
        return fp32.signed_zero(fp32.sign_of(distance))
    return (distance & 0x807FFFFF) | (exponent << 23)


def intersect(inside, outside, inside_distance, outside_distance, config):
    """Point between an inside vertex and an outside one, or None if not finite."""
    top_exponent = max(fp32.exponent_of(fp32.flush(inside_distance)),
                       fp32.exponent_of(fp32.flush(outside_distance)))
    distance_a = scale_distance(inside_distance, top_exponent)
    distance_b = scale_distance(outside_distance, top_exponent)

    numerators = []
    for index in range(6):
        product = fp32.mul(distance_b, inside.component(index))
        numerators.append(fp32.fma(distance_a, outside.component(index), product, negate_addend=1))
    difference = fp32.fma(distance_a, fp32.ONE, distance_b, negate_addend=1)
    inverse_difference = recip(difference)
    inverse_denominator = recip(numerators[3])

    clip = [fp32.mul(numerator, inverse_difference) for numerator in numerators]
    projected = [fp32.mul(numerators[index], inverse_denominator) for index in range(3)]
    screen_x = fp32.fma(projected[0], config.sx, config.ox)
    screen_y = fp32.fma(projected[1], config.sy, config.oy)
    screen_z = fp32.fma(projected[2], config.sz, config.oz)
    inv_w = fp32.mul(difference, inverse_denominator)

    if not all(fp32.is_finite(value) for value in clip + [screen_x, screen_y, screen_z, inv_w]):
        return None
    return Vertex(
        x=clip[0], y=clip[1], z=clip[2], w=clip[3], b1=clip[4], b2=clip[5],
        screen_x=snap(screen_x),
        screen_y=snap(screen_y),
        screen_z=screen_z,
        inv_w=inv_w,
    )


def clip_pass(polygon, plane, config):
    """One plane pass, or None when an intersection is not finite."""
    distances = [plane_distance(plane, vertex, config) for vertex in polygon]
    output = []
    for index, current in enumerate(polygon):
        previous = polygon[index - 1]
        previous_distance = distances[index - 1]
        current_distance = distances[index]
        previous_inside = is_inside(previous_distance)
        current_inside = is_inside(current_distance)
        if previous_inside and current_inside:
            output.append(current)
        elif previous_inside:
            point = intersect(previous, current, previous_distance, current_distance, config)
            if point is None:
                return None
            output.append(point)
        elif current_inside:
            point = intersect(current, previous, current_distance, previous_distance, config)
            if point is None:
                return None
            output.append(point)
            output.append(current)
    return output


def clip_polygon(vertices, planes, config):
    """(final polygon, largest working polygon) after the planes in bit mask order.

    The polygon is [] when it fell below three vertices and None when the
    primitive is discarded.
    """
    polygon = list(vertices)
    largest = len(polygon)
    for plane in range(6):
        if not (planes >> plane) & 1:
            continue
        polygon = clip_pass(polygon, plane, config)
        if polygon is None:
            return None, largest
        largest = max(largest, len(polygon))
        # the polygon SRAMs hold nine vertices
        if len(polygon) > 9:
            return None, largest
        if len(polygon) < 3:
            return [], largest
    return polygon, largest


# ----------------------------------------------------------------------------
#  Output beats
# ----------------------------------------------------------------------------


def pack_beat(vertex, number, slot, front, clipped, last, nibble):
    return (
        (vertex.screen_x & 0xFFFFFF)
        | (vertex.screen_y & 0xFFFFFF) << 24
        | vertex.screen_z << 48
        | vertex.inv_w << 80
        | vertex.b1 << 112
        | vertex.b2 << 144
        | (slot & 0x7F) << 176
        | number << 183
        | front << 185
        | clipped << 186
        | last << 187
        | (nibble & 0xF) << 188
    )


def pack_triangle(vertices, slots, tag, front, clipped, last, fan_index):
    nibbles = (tag & 0xF, (tag >> 4) & 0xF, fan_index)
    return [
        pack_beat(vertices[number], number, slots[number], front, clipped, last, nibbles[number])
        for number in range(3)
    ]


def unpack_beat(beat):
    """Fields of a 192-bit output beat, for tests and reports."""
    def signed24(value):
        return value - (1 << 24) if value & 0x800000 else value

    return {
        "x": signed24(beat & 0xFFFFFF),
        "y": signed24((beat >> 24) & 0xFFFFFF),
        "z": (beat >> 48) & fp32.MASK,
        "inv_w": (beat >> 80) & fp32.MASK,
        "b1": (beat >> 112) & fp32.MASK,
        "b2": (beat >> 144) & fp32.MASK,
        "slot": (beat >> 176) & 0x7F,
        "number": (beat >> 183) & 0x3,
        "front": (beat >> 185) & 1,
        "clipped": (beat >> 186) & 1,
        "last": (beat >> 187) & 1,
        "nibble": (beat >> 188) & 0xF,
    }


# ----------------------------------------------------------------------------
#  Block
# ----------------------------------------------------------------------------


class Block:
    """The block after reset.

    Results: ``beats`` in output order, ``beat_sources`` (the number of the
    index beat, counted from 0 since construction, that produced each beat),
    ``counters`` (vertex, tri_in, culled, clipped, tri_out, wrapping at 2^32),
    ``errors`` (bit 0 vertex slot, bit 1 index slot, bit 2 unwritten slot) and
    ``largest_polygon``, the most vertices any working polygon held.
    """

    def __init__(self):
        self.store = [None] * SLOTS
        self.written = [False] * SLOTS
        self.beats = []
        self.beat_sources = []
        self.index_count = 0
        self.largest_polygon = 0
        self.reset_core()

    def reset_core(self):
        """rst_n alone: valid bits, counters, errors and configuration to defaults.

        Beats already produced stay in ``beats``. Which of them setup still
        receives depends on the cycle of the reset, so the caller decides.
        """
        self.written = [False] * SLOTS
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.errors = 0
        self.config = Config()

    def commit(self, sx, ox, sy, oy, sz, oz, guard_minus_one, cull_word, clear_errors=False):
        """Apply a commit: viewport encodings, GUARD and CULL register values."""
        self.config = Config(
            sx=sx, ox=ox, sy=sy, oy=oy, sz=sz, oz=oz,
            guard=(guard_minus_one & 0x3) + 1,
            cull_mode=cull_word & 0x3,
            front_cw=(cull_word >> 2) & 1,
        )
        if clear_errors:
            self.errors = 0

        # stored vertices belong to the old configuration
        self.written = [False] * SLOTS

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & fp32.MASK

    def vertex(self, data):
        """Accept one 136-bit vertex beat."""
        x = data & fp32.MASK
        y = (data >> 32) & fp32.MASK
        z = (data >> 64) & fp32.MASK
        w = (data >> 96) & fp32.MASK
        slot = (data >> 128) & 0xFF
        self._count("vertex")
        if slot >= SLOTS:
            self.errors |= ERROR_VERTEX_SLOT
            return
        self.store[slot] = transform_vertex(x, y, z, w, self.config)
        self.written[slot] = True

    def index(self, data):
        """Accept one 32-bit index beat and send whatever it produces."""
        slots = [(data >> shift) & 0xFF for shift in (0, 8, 16)]
        tag = (data >> 24) & 0xFF
        source = self.index_count
        self.index_count += 1
        self._count("tri_in")

        # slots and flags
        if any(slot >= SLOTS for slot in slots):
            self.errors |= ERROR_INDEX_SLOT
            return
        if not all(self.written[slot] for slot in slots):
            self.errors |= ERROR_UNWRITTEN
            return
        vertices = [
            replace(self.store[slot], b1=b1, b2=b2) for slot, (b1, b2) in zip(slots, WEIGHTS)
        ]
        if any(v.non_finite for v in vertices):
            return
        # A flagged vertex outside a clip plane is removed by clipping.
        clip_planes = CLIP_MASK << CLIP_SHIFT
        if any((v.w_zero or v.divide_flag) and not (v.outcodes & clip_planes) for v in vertices):
            return

        # trivial reject
        common = vertices[0].outcodes & vertices[1].outcodes & vertices[2].outcodes
        if common & VIEW_MASK:
            self._count("culled")
            return

        planes = 0
        for v in vertices:
            planes |= (v.outcodes >> CLIP_SHIFT) & CLIP_MASK
        if planes:
            self._count("clipped")
            self._clip(vertices, planes, slots, tag, source)
            return

        # cull
        visible, front = cull_test(vertices, self.config)
        if not visible:
            self._count("culled")
            return
        self._send(pack_triangle(vertices, slots, tag, front, 0, 1, 0), source)

    def _clip(self, vertices, planes, slots, tag, source):
        polygon, largest = clip_polygon(vertices, planes, self.config)
        self.largest_polygon = max(self.largest_polygon, largest)
        if not polygon:
            return

        # fan through the cull
        survivors = []
        for k in range(1, len(polygon) - 1):
            triangle = (polygon[0], polygon[k], polygon[k + 1])
            visible, front = cull_test(triangle, self.config)
            if not visible:
                self._count("culled")
                continue
            survivors.append((triangle, front, k - 1))

        for number, (triangle, front, fan_index) in enumerate(survivors):
            last = int(number == len(survivors) - 1)
            self._send(pack_triangle(triangle, slots, tag, front, 1, last, fan_index), source)

    def _send(self, beats, source):
        self._count("tri_out")
        self.beats.extend(beats)
        self.beat_sources.extend([source] * len(beats))


# ----------------------------------------------------------------------------
#  Event lists
# ----------------------------------------------------------------------------


def apply(block, event):
    """Apply one event: ("vertex", data), ("index", data), ("commit", args...) or ("reset",)."""
    kind = event[0]
    if kind == "vertex":
        block.vertex(event[1])
    elif kind == "index":
        block.index(event[1])
    elif kind == "commit":
        block.commit(*event[1:])
    elif kind == "reset":
        block.reset_core()
    else:
        raise ValueError("unknown event %r" % (kind,))


def run(events):
    """Apply events in acceptance order to a new block and return it."""
    block = Block()
    for event in events:
        apply(block, event)
    return block
