#!/usr/bin/env python3
# ============================================================================
#  pin_edges.py
#  LEF pins against the port edges and pin map
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from pin_map import PinMapError, compare_pins, read_pin_map  # noqa: E402

# A corner pin lies on either edge, this close to the corner.
CORNER_REACH = 10.0
TOUCH = 0.005

CORNERS = {
    "SW corner": ("west", "south"),
    "SE corner": ("east", "south"),
    "NW corner": ("west", "north"),
    "NE corner": ("east", "north"),
}


# ----------------------------------------------------------------------------
#  Specification
# ----------------------------------------------------------------------------

def top_ports(rtl_path):
    """Port names of the top module in declaration order."""
    text = open(rtl_path).read()
    return re.findall(r"^\s*(?:input|output|inout)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text, re.M)


def spec_edges(spec_path, port_order):
    """Edge of every port named in the specification's port table."""
    lines = open(spec_path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == ".. table:: Top-level ports"), None)
    if start is None:
        raise ValueError(f"{spec_path} has no table of top-level ports")

    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"\s*=+(\s+=+)+\s*", lines[i])][:3]
    if len(borders) < 3:
        raise ValueError(f"the port table of {spec_path} is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    heading = [lines[borders[0] + 1][a:b].strip() for a, b in spans]
    port_column = spans[heading.index("Port")]
    edge_column = spans[heading.index("Edge")]

    edges = {}
    for line in lines[borders[1] + 1:borders[2]]:
        cell = line[port_column[0]:port_column[1]]
        edge = line[edge_column[0]:edge_column[1]].strip()
        names = re.findall(r"``(\w+)``", cell)
        # "``first`` ... ``last``" stands for the ports declared between them
        if "..." in cell and len(names) == 2:
            first, last = port_order.index(names[0]), port_order.index(names[1])
            names = port_order[first:last + 1]
        for name in names:
            edges[name] = edge
    return edges


# ----------------------------------------------------------------------------
#  LEF
# ----------------------------------------------------------------------------

def lef_pins(lef_path):
    """Database units, die size and the layer and rectangle of each signal
    pin shape of the one macro, with coordinates as written (um)."""
    units = Decimal(1000)
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    for number, line in enumerate(open(lef_path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = Decimal(words[2])
            elif words[0] == "SIZE":
                size = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "ORIGIN" and any(Decimal(value) != 0 for value in words[1:3]):
                raise ValueError("a macro origin other than 0 0 is not read")
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                use = "SIGNAL"
                layer = None
                pins[pin] = []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                corners = words[3:7] if words[1] == "MASK" else words[1:5]
                pins[pin].append((layer, tuple(Decimal(value) for value in corners)))
            elif pin and words[0] == "POLYGON":
                raise ValueError("polygon pin shapes are not read")
            elif pin and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    del pins[pin]
                pin = None
        except (IndexError, InvalidOperation, ValueError) as error:
            raise ValueError(f"{lef_path} line {number} not read ({error}): {line.strip()}") from None
    if size is None:
        raise ValueError(f"{lef_path} gives no macro size")
    return units, size, pins


def touched_edges(size, rectangles):
    width, height = size
    edges = set()
    for x0, y0, x1, y1 in rectangles:
        if min(x0, x1) <= TOUCH:
            edges.add("west")
        if max(x0, x1) >= width - TOUCH:
            edges.add("east")
        if min(y0, y1) <= TOUCH:
            edges.add("south")
        if max(y0, y1) >= height - TOUCH:
            edges.add("north")
    return edges


def near_corner(size, rectangles, corner):
    width, height = size
    horizontal, vertical = CORNERS[corner]
    corner_x = 0.0 if horizontal == "west" else width
    corner_y = 0.0 if vertical == "south" else height
    for x0, y0, x1, y1 in rectangles:
        x = min(abs(x0 - corner_x), abs(x1 - corner_x))
        y = min(abs(y0 - corner_y), abs(y1 - corner_y))
        if x <= CORNER_REACH and y <= CORNER_REACH:
            return True
    return False


# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------

def compare(size, pins, edges):
    """Rows of (port, pins, found, expected, verdict) and the failures."""
    groups = {}
    for pin, shapes in pins.items():
        rectangles = [tuple(float(value) for value in box) for _, box in shapes]
        groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append((pin, rectangles))

    rows = []
    failures = []
    for port in sorted(set(groups) | set(edges)):
        expected = edges.get(port, "none")
        members = groups.get(port, [])
        if not members:
            rows.append((port, 0, "missing", expected, "FAIL"))
            failures.append(f"{port} is in the specification but not in the LEF")
            continue
        found = set()
        wrong = []
        for pin, rectangles in members:
            touched = touched_edges(size, rectangles)
            found |= touched
            if expected in CORNERS:
                good = bool(touched & set(CORNERS[expected])) and near_corner(size, rectangles, expected)
            else:
                good = touched == {expected}
            if not good:
                wrong.append(f"{pin} on {' and '.join(sorted(touched)) or 'no edge'}")
        found_text = " and ".join(sorted(found)) or "no edge"
        if port not in edges:
            failures.append(f"{port} has no edge in the specification")
            rows.append((port, len(members), found_text, expected, "FAIL"))
        elif wrong:
            failures.append(f"{port}: {', '.join(wrong[:4])}, not {expected}")
            rows.append((port, len(members), found_text, expected, "FAIL"))
        else:
            rows.append((port, len(members), found_text, expected, "pass"))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="LEF pins against the port edges and pin map")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--rtl", default="rtl/pevensey_clip.sv")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        edges = spec_edges(options.spec, top_ports(options.rtl))
        mapped = read_pin_map(options.spec)
        units, size, pins = lef_pins(options.lef)
    except (OSError, ValueError, PinMapError) as error:
        print(f"FAIL  pin edges: {error}")
        return 1
    if not pins:
        print(f"FAIL  pin edges: {options.lef} has no signal pin")
        return 1

    rows, failures = compare((float(size[0]), float(size[1])), pins, edges)
    in_units = {name: [(layer, tuple(value * units for value in box)) for layer, box in shapes]
                for name, shapes in pins.items()}
    die = (0, 0, size[0] * units, size[1] * units)
    faults = compare_pins(in_units, mapped, die, units)
    lines = [f"Pin edges of {options.lef} ({size[0]} x {size[1]} um) against {options.spec}",
             f"{'Port':<12}  {'Pins':>4}  {'Edge in LEF':<20}  {'Edge in spec':<12}  Verdict"]
    for port, count, found, expected, verdict in rows:
        lines.append(f"{port:<12}  {count:>4}  {found:<20}  {expected:<12}  {verdict}")
    lines += [f"  {failure}" for failure in failures]
    total = sum(row[1] for row in rows)
    if failures:
        lines.append(f"FAIL  pin edges: {len(failures)} of {len(rows)} ports off their edge")
    else:
        lines.append(f"PASS  pin edges: {total} pins of {len(rows)} ports on their edges")

    lines += [f"  {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"  {len(faults) - 20} more pin faults")
    if faults:
        noun = "fault" if len(faults) == 1 else "faults"
        lines.append(f"FAIL  pin map: {len(faults)} {noun} against the {len(mapped)} pins of the map")
    else:
        lines.append(f"PASS  pin map: {len(mapped)} signal pins held to the pin map by edge, layer and centre")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures or faults else 0


if __name__ == "__main__":
    sys.exit(main())
