# ============================================================================
#  pin_map.py
#  Pin map table of the specification, pin by pin
# ============================================================================

import re
from decimal import Decimal, InvalidOperation

TITLE = ".. table:: Pin map"
HEADING = ["Port", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Tracks", "Bit order"]

# direction of a run that counts up along each edge
RISING = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
FALLING = {"west": "north to south", "east": "north to south", "north": "east to west", "south": "east to west"}


class PinMapError(ValueError):
    pass


def number(text, row):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise PinMapError(f"pin map line {row}: {text!r} is not a number") from None
    if not value.is_finite():
        raise PinMapError(f"pin map line {row}: {text!r} is not a number")
    return value


def bit_order(text, edge, row):
    """Bits of a bus in the order of the run, and the sign of its pitch."""
    order, separator, direction = text.rpartition(",")
    direction = direction.strip()
    if not separator or direction not in (RISING[edge], FALLING[edge]):
        raise PinMapError(f"pin map line {row}: bit order {text!r} gives no direction along the {edge} edge")
    sign = 1 if direction == RISING[edge] else -1

    span = re.fullmatch(r"\s*(\d+) to (\d+)\s*", order)
    if span:
        first, last = int(span.group(1)), int(span.group(2))
        step = 1 if last >= first else -1
        return list(range(first, last + step, step)), sign
    if re.fullmatch(r"\s*\d+(\s*,\s*\d+)*\s*", order):
        return [int(bit) for bit in order.split(",")], sign
    raise PinMapError(f"pin map line {row}: bit order {text!r} is neither a span nor a list")


def table_lines(spec_path, title=TITLE, what="pin map"):
    lines = open(spec_path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip().startswith(title)), None)
    if start is None:
        raise PinMapError(f"{spec_path} has no {what} table")
    borders = []
    for i in range(start + 1, len(lines)):
        if re.fullmatch(r"\s*=+(\s+=+)+\s*", lines[i]):
            borders.append(i)
            if len(borders) == 3:
                break
        elif not borders and lines[i].strip():
            raise PinMapError(f"the {what} of {spec_path} is not a simple table")
    if len(borders) < 3:
        raise PinMapError(f"the {what} of {spec_path} is not a simple table")
    return lines, borders


def cells(line, spans):
    # the last column of a simple table may run past its border
    ends = [span[1] for span in spans[:-1]] + [len(line)]
    values = [line[start:end].strip() for (start, _), end in zip(spans, ends)]
    gaps = [line[spans[i][1]:spans[i + 1][0]] for i in range(len(spans) - 1)]
    return values, any(gap.strip() for gap in gaps)


def read_pin_map(spec_path):
    """Map of every pin name to (edge, layer, centre in um along the edge)."""
    lines, borders = table_lines(spec_path)
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    heading, _ = cells(lines[borders[0] + 1], spans)
    if heading != HEADING:
        raise PinMapError(f"pin map columns {heading}, expected {HEADING}")

    pins = {}
    places = {}
    for index in range(borders[1] + 1, borders[2]):
        line = lines[index]
        if not line.strip():
            continue
        row = index + 1
        values, stray = cells(line, spans)
        if stray or not all(values):
            raise PinMapError(f"pin map line {row} does not fit the columns: {line.strip()!r}")
        port, edge, layer, first, last, pitch, tracks, order = values
        if not re.fullmatch(r"\w+", port):
            raise PinMapError(f"pin map line {row}: {port!r} is not a port name")
        if edge not in RISING:
            raise PinMapError(f"pin map line {row}: {edge!r} is not an edge")
        if not re.fullmatch(r"M\d+", layer):
            raise PinMapError(f"pin map line {row}: {layer!r} is not a metal layer")
        first = number(first, row)
        last = number(last, row)

        if order == "-":
            if (pitch, tracks) != ("-", "-") or last != first:
                raise PinMapError(f"pin map line {row}: single pin {port} with a pitch or with First and Last apart")
            names = [port]
            positions = [first]
        else:
            bits, sign = bit_order(order, edge, row)
            pitch = number(pitch, row)
            if pitch <= 0 or not tracks.isdigit() or int(tracks) == 0:
                raise PinMapError(f"pin map line {row}: pitch {pitch} um of {tracks} tracks")
            if len(set(bits)) != len(bits):
                raise PinMapError(f"pin map line {row}: bit order of {port} repeats a bit")
            names = [f"{port}[{bit}]" for bit in bits]
            positions = [first + sign * i * pitch for i in range(len(bits))]
            if positions[-1] != last:
                raise PinMapError(f"pin map line {row}: {port} ends at {positions[-1]} um by its pitch, "
                                  f"not at its Last of {last} um")

        for name, position in zip(names, positions):
            if name in pins:
                raise PinMapError(f"pin map line {row}: {name} is placed twice")
            if (edge, layer, position) in places:
                raise PinMapError(f"pin map line {row}: {name} shares {position} um on the {edge} edge "
                                  f"with {places[(edge, layer, position)]}")
            pins[name] = (edge, layer, position)
            places[(edge, layer, position)] = name

    if not pins:
        raise PinMapError(f"the pin map of {spec_path} has no rows")
    return pins


def edges_touched(box, die):
    """Die edges that a pin rectangle reaches, to within one unit."""
    x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    edges = set()
    if x0 <= die_x0 + 1:
        edges.add("west")
    if x1 >= die_x1 - 1:
        edges.add("east")
    if y0 <= die_y0 + 1:
        edges.add("south")
    if y1 >= die_y1 - 1:
        edges.add("north")
    return edges


def compare_pins(pins, expected, die, units):
    """Faults of the layout's pins against the map.

    pins maps each signal pin to a list of (layer, box). Boxes and the die are
    in database units (int or Decimal), units is their number per um.
    """
    faults = []
    for name in sorted(set(pins) - set(expected)):
        faults.append(f"{name} is not in the pin map")
    for name in sorted(set(expected) - set(pins)):
        faults.append(f"{name} of the pin map is missing")

    for name in sorted(set(pins) & set(expected)):
        edge, layer, position = expected[name]
        shapes = pins[name]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes, not one")
            continue
        found_layer, box = shapes[0]
        x0, y0, x1, y1 = box
        touched = edges_touched(box, die)
        if edge in ("west", "east"):
            along = Decimal(y0 + y1) / 2 - die[1]
        else:
            along = Decimal(x0 + x1) / 2 - die[0]
        if found_layer != layer:
            faults.append(f"{name} on {found_layer}, map {layer}")
        if touched != {edge}:
            faults.append(f"{name} on the {' and '.join(sorted(touched)) or 'no'} edge, map {edge}")
        elif abs(along - position * units) > 1:
            faults.append(f"{name} at {along / units:.3f} um, map {position} um")
    return faults
