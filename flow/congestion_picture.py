# ============================================================================
#  congestion_picture.py
#  Picture of the global route's congestion over the die
# ============================================================================

import argparse
import fnmatch
import re
import sys
import zlib

from palette_png import SIGNATURE, chunk

SRAM_PATTERN = "u_*.u_macro"
PIXELS_PER_MICRON = 6

# Overflow classes in tracks, as the lowest overflow of each class
CLASSES = [1, 3, 5]
CLASS_NAMES = ["1-2", "3-4", "5+"]

# ----------------------------------------------------------------------------
#  Colors
# ----------------------------------------------------------------------------

# Horizontal overflow is drawn in yellow to red and vertical in light to dark
# blue, each darker as the overflow grows.
PALETTE = [
    (255, 255, 255),                                # background
    (0, 0, 0),                                      # die edge
    (90, 90, 90),                                   # SRAM edge
    (255, 205, 0), (255, 120, 0), (200, 0, 0),      # horizontal 1-2, 3-4, 5+
    (80, 160, 255), (0, 60, 230), (0, 0, 130),      # vertical 1-2, 3-4, 5+
]
BACKGROUND = 0
DIE_EDGE = 1
SRAM_EDGE = 2
CLASS_COLORS = {"Horizontal": [3, 4, 5], "Vertical": [6, 7, 8]}

ENTRY = re.compile(r"violation type: (\w+) congestion$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}") from error


# ----------------------------------------------------------------------------
#  Congestion report
# ----------------------------------------------------------------------------

def read_congestion(path):
    """Entries as (direction, overflow, (x0, y0, x1, y1)) in microns."""
    entries = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("srcs:"):
            continue

        kind = ENTRY.match(text)
        comment = COMMENT.match(text)
        box = BOX.match(text)
        if kind:
            if kind.group(1) not in CLASS_COLORS:
                raise InputError(f"{path}:{number}: unknown violation type: {text}")
            entries.append({"line": number, "direction": kind.group(1)})
        elif not entries or not (comment or box):
            raise InputError(f"{path}:{number}: line not understood: {text}")
        elif ("overflow" if comment else "box") in entries[-1]:
            raise InputError(f"{path}:{number}: second {'comment' if comment else 'box'} of an entry: {text}")
        elif comment:
            entries[-1]["overflow"] = int(comment.group(3))
            if entries[-1]["overflow"] < 1:
                raise InputError(f"{path}:{number}: no tracks over: {text}")
        else:
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            if x1 <= x0 or y1 <= y0:
                raise InputError(f"{path}:{number}: empty box: {text}")
            entries[-1]["box"] = (x0, y0, x1, y1)

    for entry in entries:
        if "overflow" not in entry or "box" not in entry:
            raise InputError(f"{path}:{entry['line']}: entry without a comment or a box")
    return [(entry["direction"], entry["overflow"], entry["box"]) for entry in entries]


# ----------------------------------------------------------------------------
#  Die and SRAM row
# ----------------------------------------------------------------------------

def read_macro_sizes(paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro is not None and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_die_and_srams(path, sizes):
    """The die and each SRAM's box, both in microns."""
    units = None
    die = None
    srams = []
    in_components = False
    for line in read_lines(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3 and words[3].isdigit():
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [(int(x), int(y)) for x, y in POINT.findall(line)]
            if len(points) < 2:
                raise InputError(f"{path}: DIEAREA not understood: {line.strip()}")
            die = (min(x for x, _ in points), min(y for _, y in points),
                   max(x for x, _ in points), max(y for _, y in points))
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"] and len(words) > 2 and fnmatch.fnmatchcase(words[1], SRAM_PATTERN):
            placement = PLACEMENT.search(line)
            if placement is None:
                raise InputError(f"{path}: {words[1]} is not placed")
            if words[2] not in sizes:
                raise InputError(f"{path}: no LEF size for {words[2]} of {words[1]}")
            width, height = sizes[words[2]]
            if placement.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((int(placement.group(1)), int(placement.group(2)), width, height))

    if units is None or die is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    if not srams:
        raise InputError(f"{path}: no SRAM instance {SRAM_PATTERN}")
    die = tuple(value / units for value in die)
    boxes = [(x / units, y / units, x / units + width, y / units + height) for x, y, width, height in srams]
    return die, boxes


# ----------------------------------------------------------------------------
#  Drawing
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, die):
        self.die = die
        self.width = round((die[2] - die[0]) * PIXELS_PER_MICRON)
        self.height = round((die[3] - die[1]) * PIXELS_PER_MICRON)
        self.pixels = bytearray([BACKGROUND]) * (self.width * self.height)

    def span(self, box):
        """Pixel columns and rows of a box in microns, rows counted from the top."""
        left = max(0, round((box[0] - self.die[0]) * PIXELS_PER_MICRON))
        right = min(self.width, round((box[2] - self.die[0]) * PIXELS_PER_MICRON))
        top = max(0, self.height - round((box[3] - self.die[1]) * PIXELS_PER_MICRON))
        bottom = min(self.height, self.height - round((box[1] - self.die[1]) * PIXELS_PER_MICRON))
        return left, max(right, left + 1), top, max(bottom, top + 1)

    def fill(self, box, color):
        left, right, top, bottom = self.span(box)
        for row in range(top, bottom):
            start = row * self.width
            self.pixels[start + left:start + right] = bytes([color]) * (right - left)

    def outline(self, box, color, thickness):
        edge = thickness / PIXELS_PER_MICRON
        self.fill((box[0], box[1], box[2], box[1] + edge), color)
        self.fill((box[0], box[3] - edge, box[2], box[3]), color)
        self.fill((box[0], box[1], box[0] + edge, box[3]), color)
        self.fill((box[2] - edge, box[1], box[2], box[3]), color)

    def png(self):
        rows = b"".join(b"\x00" + self.pixels[row * self.width:(row + 1) * self.width]
                        for row in range(self.height))
        header = self.width.to_bytes(4, "big") + self.height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])
        palette = b"".join(bytes(color) for color in PALETTE)
        return b"".join([SIGNATURE, chunk(b"IHDR", header), chunk(b"PLTE", palette),
                         chunk(b"IDAT", zlib.compress(rows, 9)), chunk(b"IEND", b"")])


def overflow_class(overflow):
    return max(index for index, lowest in enumerate(CLASSES) if overflow >= lowest)


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's congestion over the die")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route stage")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the SRAMs")
    parser.add_argument("--output", required=True, help="PNG file to write")
    args = parser.parse_args()

    try:
        entries = read_congestion(args.report)
        die, srams = read_die_and_srams(args.def_file, read_macro_sizes(args.lef))
    except InputError as error:
        sys.exit(f"congestion_picture: {error}")

    # Summary by direction
    print(f"{'Direction':<12}{'Entries':>8}{'Tracks over':>13}" + "".join(f"{name:>7}" for name in CLASS_NAMES))
    for direction in CLASS_COLORS:
        overflows = [overflow for kind, overflow, _ in entries if kind == direction]
        by_class = [0] * len(CLASSES)
        for overflow in overflows:
            by_class[overflow_class(overflow)] += 1
        print(f"{direction:<12}{len(overflows):>8}{sum(overflows):>13}" + "".join(f"{count:>7}" for count in by_class))

    # A gcell over capacity in both directions shows horizontal in its upper
    # half and vertical in its lower half.
    canvas = Canvas(die)
    directions_of = {}
    for direction, _, box in entries:
        directions_of.setdefault(box, set()).add(direction)
    for direction, overflow, box in entries:
        x0, y0, x1, y1 = box
        if len(directions_of[box]) > 1:
            middle = (y0 + y1) / 2
            box = (x0, middle, x1, y1) if direction == "Horizontal" else (x0, y0, x1, middle)
        canvas.fill(box, CLASS_COLORS[direction][overflow_class(overflow)])

    # Die and SRAM edges
    for sram in srams:
        canvas.outline(sram, SRAM_EDGE, 2)
    canvas.outline(die, DIE_EDGE, 2)

    try:
        with open(args.output, "wb") as handle:
            handle.write(canvas.png())
    except OSError as error:
        sys.exit(f"congestion_picture: {error}")
    print(f"Picture: {args.output}, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
