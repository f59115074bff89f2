#!/usr/bin/env python3
# ============================================================================
#  integration_figures.py
#  Figure tables of the integration notes
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "pevensey_clip"

# M4 and M5, the pin layers, both have tracks 0.048 um apart
PIN_TRACK_PITCH = 0.048

# Name prefix of the spare cells, from the flow's settings
SPARE_PREFIX = re.search(r"^set spare_prefix\s+(\S+)\s*$",
                         open(os.path.join(ROOT, "flow", "settings.tcl")).read(), re.M).group(1)


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))


def expect(match, what, path):
    if not match:
        raise Failure("%s: %s not found" % (path, what))
    return match


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------

def table(caption, header, rows):
    """A simple reStructuredText table under a table directive."""
    rows = [[str(cell) for cell in row] for row in rows]
    if not rows:
        raise Failure("table '%s' has no rows" % caption)
    for row in rows:
        if len(row) != len(header):
            raise Failure("table '%s': row %s does not fit the header" % (caption, row))
    widths = [max(len(header[k]), *(len(row[k]) for row in rows)) for k in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [".. table:: %s" % caption, "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def um(value):
    return "%.3f" % value


def ps(value):
    return "%+.1f" % value if value < 0 else "%.1f" % value


def slack(value):
    return "%+.1f" % value


# ----------------------------------------------------------------------------
#  Settings, limits and constraints
# ----------------------------------------------------------------------------

def read_settings(path):
    text = read_text(path)
    values = {}
    for name in ("m9_width", "m9_space", "m9_pitch", "m9_offset"):
        match = expect(re.search(r"^set %s\s+(\S+)\s*$" % name, text, re.M), "set %s" % name, path)
        values[name] = match.group(1)
    chains = expect(re.search(r"^set scan_chains \{([^}]*)\}", text, re.M), "set scan_chains", path)
    fields = chains.group(1).split()
    if len(fields) % 2:
        raise Failure("%s: scan_chains holds an odd number of words" % path)
    values["scan_chains"] = [(int(fields[k]), fields[k + 1]) for k in range(0, len(fields), 2)]
    return values


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("cannot read %s: %s" % (path, error))


def clock_periods(path):
    periods = {}
    for match in re.finditer(r"^create_clock -name (\w+)\s+-period (\d+)", read_text(path), re.M):
        periods[match.group(1)] = float(match.group(2))
    if set(periods) != {"clk", "hclk"}:
        raise Failure("%s: clocks clk and hclk not both created (found %s)" % (path, sorted(periods)))
    return periods


# ----------------------------------------------------------------------------
#  DEF and LEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.pins = []
        self.supply_pins = {}
        self.masters = {}
        self.spare_masters = {}
        self.stripes = {}
        self.fill_patches = {}
        self.rows = []
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        section = None
        entry = []
        net = None
        with handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        if len(numbers) != 4:
                            raise Failure("%s: cannot read '%s'" % (path, text))
                        self.die = numbers
                    elif text.startswith("ROW "):
                        self.rows.append(text.split())
                    elif text.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    elif text.startswith("PINS "):
                        section = "PINS"
                    elif text.startswith("SPECIALNETS "):
                        section = "SPECIALNETS"
                    continue
                if text == "END " + section:
                    if entry:
                        self.entry(section, " ".join(entry))
                        entry = []
                    section = None
                    continue
                if section == "COMPONENTS":
                    if text.startswith("- "):
                        fields = text.split()
                        self.masters[fields[2]] = self.masters.get(fields[2], 0) + 1
                        if fields[1].startswith(SPARE_PREFIX):
                            self.spare_masters[fields[2]] = self.spare_masters.get(fields[2], 0) + 1
                elif section == "PINS":
                    if text.startswith("- ") and entry:
                        self.entry(section, " ".join(entry))
                        entry = []
                    entry.append(text)
                elif section == "SPECIALNETS":
                    if text.startswith("- "):
                        net = text.split()[1]
                    self.special(net, text)
        for name in ("dbu", "die"):
            if not hasattr(self, name):
                raise Failure("%s: no %s" % (path, "UNITS DISTANCE MICRONS" if name == "dbu" else "DIEAREA"))
        if not self.pins:
            raise Failure("%s: no PINS section" % path)
        if not self.stripes:
            raise Failure("%s: no supply stripes in SPECIALNETS" % path)

    def entry(self, section, text):
        name = expect(re.match(r"- (\S+)", text), "pin name", self.path).group(1)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not layers:
            raise Failure("%s: pin %s has no LAYER shape" % (self.path, name))
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            self.supply_pins[name] = [layer[0] for layer in layers]
            return
        place = expect(re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text), "placement of %s" % name,
                       self.path)
        direction = expect(re.search(r"\+ DIRECTION (\w+)", text), "direction of %s" % name, self.path)
        self.pins.append({"name": name, "layer": layers[0][0], "x": int(place.group(1)) / self.dbu,
                          "y": int(place.group(2)) / self.dbu, "direction": direction.group(1)})

    def special(self, net, text):
        match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
        if not match:
            return
        layer, width, shape = match.group(1), int(match.group(2)), match.group(3)
        x0, y0 = int(match.group(4)), int(match.group(5))
        x1 = x0 if match.group(6) == "*" else int(match.group(6))
        y1 = y0 if match.group(7) == "*" else int(match.group(7))
        record = (width / self.dbu, x0 / self.dbu, y0 / self.dbu, x1 / self.dbu, y1 / self.dbu)
        if shape == "STRIPE":
            self.stripes.setdefault((net, layer), []).append(record)
        else:
            self.fill_patches.setdefault((net, layer), []).append(record)

    def edge(self, pin):
        width = (self.die[2] - self.die[0]) / self.dbu
        height = (self.die[3] - self.die[1]) / self.dbu
        gaps = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 0.5:
            raise Failure("%s: pin %s is %.3f um inside the die" % (self.path, pin["name"], gaps[side]))
        return side

    def core(self):
        if not self.rows:
            raise Failure("%s: no ROW" % self.path)
        x0 = min(int(row[3]) for row in self.rows)
        y0 = min(int(row[4]) for row in self.rows)
        x1 = max(int(row[3]) + int(row[7]) * int(row[11]) for row in self.rows)
        y_top = max(int(row[4]) for row in self.rows)
        row_height = min(int(b[4]) - int(a[4]) for a, b in zip(self.rows, self.rows[1:]) if int(b[4]) > int(a[4]))
        return [value / self.dbu for value in (x0, y0, x1, y_top + row_height)]


def read_lef_obstructions(path):
    text = read_text(path)
    macro = expect(re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S), "MACRO", path)
    body = macro.group(2)
    size = expect(re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M), "SIZE", path)
    obstruction = expect(re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S), "OBS", path)
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
            layers.setdefault(layer, [])
        elif fields[0] == "RECT" and layer:
            numbers = [float(value) for value in fields[1:5]]
            layers[layer].append(numbers)
        else:
            raise Failure("%s: cannot read obstruction line '%s'" % (path, line.strip()))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), layers


# ----------------------------------------------------------------------------
#  Flow and timing reports
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    pattern = r"^Chain (\d+) on (\w+): (\d+) flops, (\d+) branches, (\d+) crossings, last (\S+)$"
    for match in re.finditer(pattern, read_text(path), re.M):
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)),
                                       match.group(6).replace("\\", ""))
    if not chains:
        raise Failure("%s: no chain lines" % path)
    return chains


def read_timing(path):
    """One report of integration_timing.tcl; every line must be understood."""
    report = {"arrival": {}, "reference": {}, "slack": {}, "worst": {}}
    patterns = [
        ("run", re.compile(r"^run mode (\w+) corner (\w+) def (\S+) spef (\S+)$")),
        ("arrival", re.compile(r"^arrival (\w+) (\w+) (\d+) (\S+) (\S+) (\S+) (\S+)$")),
        ("reference", re.compile(r"^reference (\w+) (\S+) (\S+)$")),
        ("slack", re.compile(r"^slack (\w+) (setup|hold) (\S+) (\S+) (\S+)$")),
        ("worst", re.compile(r"^worst (setup|hold) (\S+)$")),
        ("gates", re.compile(r"^gates (\d+) (\d+) (\S+)$")),
        ("enable", re.compile(r"^enable (\d+) (\d+) (\S+) (\S+)$")),
    ]
    for number, line in enumerate(read_text(path).splitlines(), 1):
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure("%s:%d: cannot read '%s'" % (path, number, line))
        values = match.groups()
        if kind == "run":
            report["mode"], report["corner"], report["def"], report["spef"] = values
        elif kind == "arrival":
            report["arrival"][(values[0], values[1])] = (int(values[2]),) + tuple(float(v) for v in values[3:])
        elif kind == "reference":
            report["reference"][values[0]] = (float(values[1]), values[2].replace("\\", ""))
        elif kind == "slack":
            report["slack"][(values[0], values[1])] = (float(values[2]), values[3].replace("\\", ""),
                                                       values[4].replace("\\", ""))
        elif kind == "worst":
            report["worst"][values[0]] = float(values[1])
        elif kind == "gates":
            report["gates"] = (int(values[0]), int(values[1]), values[2])
        else:
            report["enable"] = (int(values[0]), int(values[1]), float(values[2]), float(values[3]))
    if "mode" not in report:
        raise Failure("%s: no run line" % path)
    return report


def read_final_report(path):
    text = read_text(path)
    figures = {}
    for corner in ("slow", "fast"):
        match = expect(re.search(r"^%s\s+setup WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+hold WNS\s+(\S+) ps" % corner,
                                 text, re.M), "%s slack line" % corner, path)
        figures[corner] = tuple(float(value) for value in match.groups())
    for clock in ("clk", "hclk"):
        block = expect(re.search(r"^Clock %s, (\d+) register and SRAM clock pins\n"
                                 r"\s+earliest arrival\s+(\S+) ps.*\n"
                                 r"\s+insertion delay\s+(\S+) ps.*\n"
                                 r"\s+skew\s+(\S+) ps" % clock, text, re.M), "clock %s lines" % clock, path)
        figures[clock] = (int(block.group(1)),) + tuple(float(value) for value in block.groups()[1:])
    return figures


# ----------------------------------------------------------------------------
#  Sign-off report
# ----------------------------------------------------------------------------

class Signoff:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        self.timing = {}
        self.loaded = False

    def load(self):
        if self.loaded:
            return
        try:
            with open(self.path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure("cannot read %s: %s" % (self.path, error))
        self.figures = self.report.get("figures")
        if not isinstance(self.figures, dict):
            raise Failure("%s: no figures" % self.path)
        self.loaded = True

    def sta(self, mode, corner):
        """Reference registers and worst slack from the sign-off timing table of a mode and corner."""
        if (mode, corner) in self.timing:
            return self.timing[(mode, corner)]
        path = os.path.join(self.folder, "timing", mode, corner, "sta.tsv")
        found = {"reference": {}, "worst": {}}
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    raise Failure("%s: cannot read '%s'" % (path, line))
                found["reference"][fields[1]] = (float(fields[3]) * 1000, fields[2])
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Failure("%s: cannot read '%s'" % (path, line))
                found["worst"][fields[1]] = float(fields[2]) * 1000
        for kind in ("reference", "worst"):
            if not found[kind]:
                raise Failure("%s: no %s lines" % (path, kind))
        self.timing[(mode, corner)] = found
        return found

    def figure(self, name):
        self.load()
        if name not in self.figures:
            raise Failure("%s: no figure %s" % (self.path, name))
        return self.figures[name]

    def items(self, check):
        self.load()
        entry = self.report.get("checks", {}).get(check)
        if not isinstance(entry, dict) or not entry.get("items"):
            raise Failure("%s: no items of check %s" % (self.path, check))
        return {item["name"]: item for item in entry["items"]}, entry.get("notes", [])

    def verdict(self):
        self.load()
        verdict = self.report.get("verdict")
        if not verdict:
            raise Failure("%s: no verdict" % self.path)
        return verdict


# ----------------------------------------------------------------------------
#  Section 1: outline and pins
# ----------------------------------------------------------------------------

def outline_table(layout):
    width = (layout.die[2] - layout.die[0]) / layout.dbu
    height = (layout.die[3] - layout.die[1]) / layout.dbu
    x0, y0, x1, y1 = layout.core()
    rows = [
        ["Die", "%s x %s um" % (um(width), um(height)), "%.1f um2, aspect %.4f" % (width * height, width / height)],
        ["Core", "%s x %s um" % (um(x1 - x0), um(y1 - y0)), "from (%s, %s) to (%s, %s) um"
         % (um(x0), um(y0), um(x1), um(y1))],
        ["Signal pins", str(len(layout.pins)), "%d inputs, %d outputs"
         % (sum(pin["direction"] == "INPUT" for pin in layout.pins),
            sum(pin["direction"] == "OUTPUT" for pin in layout.pins))],
    ]
    return table("Outline, from the final DEF", ["Item", "Size", "Detail"], rows)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_position(layout, pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def bit_order(bits, edge):
    direction = "south to north" if edge in ("west", "east") else "west to east"
    if bits == list(range(bits[0], bits[0] + len(bits))):
        return "%d to %d, %s" % (bits[0], bits[-1], direction)
    return "%s, %s" % (", ".join(str(bit) for bit in bits), direction)


def pin_table(layout, track_pitch):
    rows = []
    for edge in ("west", "east", "north", "south"):
        pins = sorted((pin for pin in layout.pins if layout.edge(pin) == edge),
                      key=lambda pin: pin_position(layout, pin, edge))
        if not pins:
            raise Failure("%s: no pins on the %s edge" % (layout.path, edge))
        groups = {}
        runs = []
        for pin in pins:
            bus = bus_name(pin["name"])
            if not runs or runs[-1] != bus:
                runs.append(bus)
            groups.setdefault(bus, []).append(pin)
        for bus in sorted(groups, key=lambda bus: pin_position(layout, groups[bus][0], edge)):
            members = groups[bus]
            positions = [pin_position(layout, pin, edge) for pin in members]
            layers = sorted({pin["layer"] for pin in members})
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            if not steps:
                pitch, tracks, order = "-", "-", "-"
            elif len(steps) == 1:
                step = steps.pop()
                pitch = "%.3f" % step
                tracks = "%g" % round(step / track_pitch, 3)
                order = bit_order([bit_index(pin["name"]) for pin in members], edge)
            else:
                pitch, tracks = "uneven", "-"
                order = bit_order([bit_index(pin["name"]) for pin in members], edge)
            rows.append([bus, edge, ", ".join(layers), len(members), "%.3f" % positions[0],
                         "%.3f" % positions[-1], pitch, tracks, order, runs.count(bus)])
    return table("Signal pins of the final DEF by edge, in the form of the pin map, positions of pin centres "
                 "from the die's south-west corner along the edge",
                 ["Port", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)", "Tracks", "Bit order",
                  "Runs"], rows)


def pin_pitch_table(layout):
    rows = []
    for edge in ("west", "north", "east", "south"):
        pins = sorted((pin for pin in layout.pins if layout.edge(pin) == edge),
                      key=lambda pin: pin_position(layout, pin, edge))
        positions = [pin_position(layout, pin, edge) for pin in pins]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        rows.append([edge, len(pins), ", ".join(sorted({pin["layer"] for pin in pins})),
                     "%.3f" % positions[0], "%.3f" % positions[-1], "%.3f" % min(steps) if steps else "-"])
    return table("Pins on each edge", ["Edge", "Pins", "Layer", "First (um)", "Last (um)", "Least pitch (um)"], rows)


def clock_pin_table(layout):
    rows = []
    for name in ("clk", "hclk"):
        pin = [pin for pin in layout.pins if pin["name"] == name]
        if len(pin) != 1:
            raise Failure("%s: no pin %s" % (layout.path, name))
        pin = pin[0]
        rows.append([name, layout.edge(pin), pin["layer"], "(%s, %s)" % (um(pin["x"]), um(pin["y"]))])
    return table("Clock pins, centre of the pin shape from the die's south-west corner",
                 ["Pin", "Edge", "Layer", "Location (um)"], rows)


def obstruction_table(lef_path, layout):
    macro, size, layers = read_lef_obstructions(lef_path)
    if macro != DESIGN:
        raise Failure("%s: macro %s, not %s" % (lef_path, macro, DESIGN))
    width = (layout.die[2] - layout.die[0]) / layout.dbu
    height = (layout.die[3] - layout.die[1]) / layout.dbu
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        raise Failure("%s: SIZE %s x %s differs from the DEF's die" % (lef_path, size[0], size[1]))
    if not layers:
        raise Failure("%s: OBS names no layer" % lef_path)
    groups = []
    for layer, rects in layers.items():
        if groups and groups[-1][1] == rects:
            groups[-1][0].append(layer)
        else:
            groups.append(([layer], rects))
    rows = []
    for names, rects in groups:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        box = [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects)]
        rows.append([layer_names(names), len(rects), "%.1f" % area, "%.0f%%" % (100.0 * area / (width * height)),
                     "(%s, %s) to (%s, %s)" % tuple(um(value) for value in box)])
    return table("Obstructions of the LEF abstract, layers in the LEF's order (rectangles may overlap)",
                 ["Layers", "Rectangles a layer", "Area (um2)", "Of the die", "Extent (um)"], rows)


def layer_names(names):
    """Names joined, with each run of three or more metal layers written as M1 to M9."""
    parts = []
    run = []
    for name in names + [""]:
        match = re.fullmatch(r"M(\d+)", name)
        if match and run and int(match.group(1)) == int(run[-1][1:]) + 1:
            run.append(name)
            continue
        if len(run) > 2:
            parts.append("%s to %s" % (run[0], run[-1]))
        else:
            parts.extend(run)
        run = [name] if match else []
        if name and not match:
            parts.append(name)
    return ", ".join(parts)


# ----------------------------------------------------------------------------
#  Section 2: supply
# ----------------------------------------------------------------------------

def strap_table(layout, settings):
    rows = []
    width = (layout.die[2] - layout.die[0]) / layout.dbu
    for net in ("VDD", "VSS"):
        stripes = [s for s in layout.stripes.get((net, "M9"), []) if s[1] == s[3]]
        if not stripes:
            raise Failure("%s: no vertical M9 stripes on %s" % (layout.path, net))
        xs = sorted({s[1] for s in stripes})
        widths = sorted({s[0] for s in stripes})
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        low = min(min(s[2], s[4]) for s in stripes)
        high = max(max(s[2], s[4]) for s in stripes)
        core_west = layout.core()[0]
        rows.append([net, len(xs), ", ".join(um(w) for w in widths), ", ".join(um(p) for p in pitches),
                     um(xs[0]), um(xs[0] - core_west), um(xs[-1]), "%s to %s" % (um(low), um(high)),
                     len(layout.supply_pins.get(net, []))])
    straps = table("M9 straps of the final DEF, centre lines in x (um)",
                   ["Net", "Straps", "Width", "Pitch", "First", "From the core's west edge", "Last",
                    "Span in y", "Pin shapes"], rows)
    return straps


def strap_settings_table(settings):
    rows = [[name, settings[name]] for name in ("m9_width", "m9_space", "m9_pitch", "m9_offset")]
    return table("M9 strap settings in flow/settings.tcl (um)", ["Setting", "Value"], rows)


def m8_table(layout):
    m8_rows = []
    for net in ("VDD", "VSS"):
        stripes = layout.stripes.get((net, "M8"), [])
        long = [s for s in stripes if abs(s[3] - s[1]) + abs(s[4] - s[2]) > 0]
        patches = layout.fill_patches.get((net, "M8"), [])
        longest = max((abs(p[3] - p[1]) + abs(p[4] - p[2]) for p in patches), default=0.0)
        m8_rows.append([net, len(long), len(patches), um(longest)])
    m8 = table("M8 in the final DEF: wires that run as straps, and fill patches inside the M2 and M4 to M9 "
               "via stacks", ["Net", "M8 straps", "Patches", "Longest patch (um)"], m8_rows)
    return m8


# ----------------------------------------------------------------------------
#  Sections 3 and 4: clocks and port timing
# ----------------------------------------------------------------------------

CLOCK_GROUPS = [
    ("clk", "vertex_port", "Vertex port registers"),
    ("clk", "index_port", "Index port registers"),
    ("clk", "setup_port", "Setup port registers"),
    ("clk", "all_ports", "All port registers"),
    ("clk", "regfile", "Register file"),
    ("clk", "lanes", "FMA lanes"),
    ("clk", "all", "Every register and SRAM clock pin"),
    ("hclk", "fabric_port", "AHB port registers"),
    ("hclk", "all", "Every register"),
]


def clock_table(timing, final):
    # The flow measured the same pins on the same wires, so a difference means
    # that the reports come from different layouts.
    for clock in ("clk", "hclk"):
        count, low, mean, high, skew = timing[("func", "SS")]["arrival"][(clock, "all")]
        flow_count, flow_low, flow_high, flow_skew = final[clock]
        if count != flow_count or abs(low - flow_low) > 0.15 or abs(high - flow_high) > 0.15:
            raise Failure("the timing reports and the flow's final report differ on %s: %d pins %.1f to %.1f ps "
                          "against %d pins %.1f to %.1f ps" % (clock, count, low, high, flow_count, flow_low,
                                                                flow_high))
    rows = []
    for clock, group, label in CLOCK_GROUPS:
        row = [clock, label]
        counts = set()
        for corner in ("SS", "FF"):
            key = (clock, group)
            if key not in timing[("func", corner)]["arrival"]:
                raise Failure("timing report func %s has no arrival for %s %s" % (corner, clock, group))
            count, low, mean, high, skew = timing[("func", corner)]["arrival"][key]
            counts.add(count)
            row += [ps(low), ps(mean), ps(high), ps(skew)]
        if len(counts) != 1:
            raise Failure("clock pin count of %s %s differs between corners" % (clock, group))
        row.insert(2, counts.pop())
        rows.append(row)
    return table("Clock arrival (late, rising edge, derates included) in ps",
                 ["Clock", "Clock pins", "Count", "SS min", "SS mean", "SS max", "SS skew",
                  "FF min", "FF mean", "FF max", "FF skew"], rows)


def reference_table(signoff):
    rows = []
    for clock in ("clk", "hclk"):
        row = [clock]
        for corner in ("SS", "FF"):
            references = signoff.sta("func", corner)["reference"]
            if clock not in references:
                raise Failure("sign-off timing func %s has no reference for %s" % (corner, clock))
            mean, pin = references[clock]
            row += [ps(mean), pin]
        rows.append(row)
    return table("Mean clock arrival at the registers in the sign-off timing of mode func (midway between early "
                 "and late, ps), and the register whose arrival is nearest to it",
                 ["Clock", "SS mean", "SS reference pin", "FF mean", "FF reference pin"], rows)


def agreement_table(timing, signoff):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            ours = timing[(mode, corner)]["worst"]
            theirs = signoff.sta(mode, corner)["worst"]
            for side, check in (("max", "setup"), ("min", "hold")):
                if check not in ours or side not in theirs:
                    raise Failure("no worst %s slack of %s %s" % (check, mode, corner))
                rows.append([mode, corner, check, slack(theirs[side]), slack(ours[check])])
    return table("Worst slack of the block (ps): the sign-off timing, extracted afresh, and integration_timing.tcl "
                 "on the flow's SPEF", ["Mode", "Corner", "Check", "Sign-off", "integration_timing.tcl"], rows)


PORT_GROUPS = [
    ("vertex_in", "vtx_valid, vtx_data", "clk", "input"),
    ("vertex_out", "vtx_ready", "clk", "output"),
    ("index_in", "idx_valid, idx_data", "clk", "input"),
    ("index_out", "idx_ready", "clk", "output"),
    ("setup_in", "tri_ready", "clk", "input"),
    ("setup_out", "tri_valid, tri_data", "clk", "output"),
    ("fabric_in", "AHB inputs, hresetn", "hclk", "input"),
    ("fabric_out", "hreadyout, hresp, hrdata", "hclk", "output"),
    ("core_reset", "rst_n", "clk", "max delay"),
    ("scan_in_clk", "scan_in[0] to [6]", "clk", "input"),
    ("scan_out_clk", "scan_out[0] to [6]", "clk", "output"),
    ("scan_in_hclk", "scan_in[7]", "hclk", "input"),
    ("scan_out_hclk", "scan_out[7]", "hclk", "output"),
]


def budget_rows(limits, config):
    """Input and output budgets of functional mode, by port name, from the limits and the configuration."""
    entries = limits.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", [])
    budgets = {}
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        for name in entry["name"]:
            for key in ("input_ns", "output_ns"):
                if key in entry and (name, key) not in budgets:
                    budgets[(name, key)] = entry[key]
    return budgets


def budget_of(budgets, ports, key):
    for (name, kind), value in budgets.items():
        if kind == key and any(re.fullmatch(name.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
                               for port in ports):
            return value
    return None


GROUP_PORT_NAMES = {
    "vertex_in": ["vtx_valid", "vtx_data[0]"], "vertex_out": ["vtx_ready"],
    "index_in": ["idx_valid", "idx_data[0]"], "index_out": ["idx_ready"],
    "setup_in": ["tri_ready"], "setup_out": ["tri_valid", "tri_data[0]"],
    "fabric_in": ["hsel"], "fabric_out": ["hrdata[0]"],
    "scan_in_clk": ["scan_in[0]"], "scan_out_clk": ["scan_out[0]"],
    "scan_in_hclk": ["scan_in[7]"], "scan_out_hclk": ["scan_out[7]"],
}


def port_table(timing, limits, config):
    budgets = budget_rows(limits, config)
    max_delay = limits.get("timing", {}).get("max_delay_ns")
    if max_delay is None:
        raise Failure("limits hold no timing.max_delay_ns")
    rows = []
    for group, label, clock, kind in PORT_GROUPS:
        if kind == "max delay":
            budget = "max delay %.0f" % (max_delay * 1000)
        else:
            key = "input_ns" if kind == "input" else "output_ns"
            value = budget_of(budgets, GROUP_PORT_NAMES[group], key)
            if value is None:
                raise Failure("no %s budget for %s" % (key, label))
            budget = "%s %.0f" % (kind, value[1] * 1000)
        row = [label, clock, budget]
        for corner in ("SS", "FF"):
            for side in ("setup", "hold"):
                slacks = timing[("func", corner)]["slack"]
                if group == "core_reset" and side == "hold":
                    row.append("no check")
                    continue
                if (group, side) not in slacks:
                    raise Failure("timing report func %s has no %s slack of %s" % (corner, side, group))
                row.append(slack(slacks[(group, side)][0]))
        rows.append(row)
    return table("Port budgets of mode func (ps, from the mean clock arrival) and the worst slack of each group (ps)",
                 ["Ports", "Clock", "Budget", "SS setup", "SS hold", "FF setup", "FF hold"], rows)


def worst_path_table(timing):
    rows = []
    for group, label, clock, kind in PORT_GROUPS:
        value, start, end = timing[("func", "SS")]["slack"][(group, "setup")]
        rows.append([label, slack(value), start, end])
    return table("Worst setup path of each port group at SS", ["Ports", "Slack (ps)", "From", "To"], rows)


# ----------------------------------------------------------------------------
#  Section 7: timing models
# ----------------------------------------------------------------------------

def liberty_pins(path):
    """{pin: (related pins, timing types)} of the cell in a Liberty file."""
    text = read_text(path)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise Failure("%s: pin %s has no end" % (path, match.group(1)))
        body = text[match.end():index]
        related = set(re.findall(r"related_pin\s*:\s*\"?([\w\[\]]+)\"?\s*;", body))
        kinds = set(re.findall(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", body))
        pins[match.group(1)] = (related, kinds)
    if not pins:
        raise Failure("%s: no pin" % path)
    return pins


def model_arc_table(views):
    rows = []
    for corner in ("SS", "FF"):
        path = os.path.join(views, "%s_%s.lib" % (DESIGN, corner))
        pins = liberty_pins(path)
        counts = {}
        for name, (related, kinds) in pins.items():
            if name in ("clk", "hclk"):
                continue
            key = (" and ".join(sorted(related)) or "none", ", ".join(sorted(kinds)) or "none")
            counts.setdefault(key, []).append(name)
        for (related, kinds), names in sorted(counts.items()):
            buses = sorted({bus_name(name) for name in names})
            rows.append([corner, related, kinds, len(names), ", ".join(buses)])
        both = [name for name, (related, kinds) in pins.items() if {"clk", "hclk"} <= related]
        rows.append([corner, "clk and hclk", "any", len(both), ", ".join(both) or "none"])
    return table("Arcs of the timing models: pins by related clock and arc type",
                 ["Model", "Related clock", "Arc types", "Pins", "Ports"], rows)


# ----------------------------------------------------------------------------
#  Section 6: scan
# ----------------------------------------------------------------------------

def chain_table(layout, chains, settings):
    planned = dict(settings["scan_chains"])
    if sorted(planned) != sorted(chains):
        raise Failure("chains in the stitch log %s differ from flow/settings.tcl %s" % (sorted(chains), sorted(planned)))
    # The spare flops are scan flops on no chain.
    scan_flops = sum(count for master, count in layout.masters.items() if master.startswith("SDF"))
    scan_flops -= sum(count for master, count in layout.spare_masters.items() if master.startswith("SDF"))
    stitched = sum(count for clock, count, branches, crossings, last in chains.values())
    if scan_flops != stitched:
        raise Failure("the final DEF holds %d scan flops besides the spares, the chains %d" % (scan_flops, stitched))
    positions = {pin["name"]: pin["x"] for pin in layout.pins}
    rows = []
    for chain in sorted(chains):
        clock, count, branches, crossings, last = chains[chain]
        if clock != planned[chain]:
            raise Failure("chain %d is on %s in the log and on %s in the settings" % (chain, clock, planned[chain]))
        rows.append([chain, clock, count, branches, crossings, um(positions["scan_in[%d]" % chain]),
                     um(positions["scan_out[%d]" % chain]), last])
    crossings = sum(chain[3] for chain in chains.values())
    rows.append(["all", "", stitched, "", crossings, "", "", ""])
    return table("Scan chains, with their clock branches and their pins on the south edge (x in um)",
                 ["Chain", "Clock", "Flops", "Branches", "Crossings", "scan_in", "scan_out", "Last flop"], rows)


def shift_table(timing, shift_periods):
    rows = []
    for group, label in (("scan_in_clk", "scan_in[0] to [6]"), ("scan_out_clk", "scan_out[0] to [6]"),
                         ("scan_in_hclk", "scan_in[7]"), ("scan_out_hclk", "scan_out[7]"),
                         ("scan_enable", "scan_en to clk registers and gates")):
        row = [label]
        for corner in ("SS", "FF"):
            for side in ("setup", "hold"):
                slacks = timing[("shift", corner)]["slack"]
                if (group, side) not in slacks:
                    raise Failure("timing report shift %s has no %s slack of %s" % (corner, side, group))
                row.append(slack(slacks[(group, side)][0]))
        rows.append(row)
    row = ["Worst of the block"]
    for corner in ("SS", "FF"):
        for side in ("setup", "hold"):
            worst = timing[("shift", corner)]["worst"]
            if side not in worst:
                raise Failure("timing report shift %s has no worst %s slack" % (corner, side))
            row.append(slack(worst[side]))
    rows.append(row)
    caption = ("Slack in mode shift, both clocks at %.0f ns, budgets of 4,000 ps on every port (ps)"
               % (shift_periods["clk"] / 1000))
    return table(caption, ["Paths", "SS setup", "SS hold", "FF setup", "FF hold"], rows)


def enable_table(timing):
    rows = []
    for corner in ("SS", "FF"):
        report = timing[("shift", corner)]
        if "enable" not in report:
            raise Failure("timing report shift %s has no scan enable line" % corner)
        flops, gates, early, late = report["enable"]
        rows.append([corner, flops, gates, ps(early), ps(late)])
    return table("Delay of the scan_en tree from the pin to the enables of the scan flops and "
                 "clock gates (ps, early and late with derates)",
                 ["Corner", "Scan flops", "Clock gates", "Least, early", "Most, late"], rows)


def gate_table(timing):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            if "gates" not in timing[(mode, corner)]:
                raise Failure("timing report %s %s has no clock gate line" % (mode, corner))
    count, from_port, master = timing[("func", "SS")]["gates"]
    if from_port != count:
        raise Failure("%d of %d clock gates take their test enable from scan_en" % (from_port, count))
    rows.append([master, count, from_port])
    return table("Clock gates", ["Cell", "Gates", "Test enable from scan_en"], rows)


# ----------------------------------------------------------------------------
#  Sign-off tables
# ----------------------------------------------------------------------------

DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
PORT_SKEW = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port "
                       r"registers over$")


def ir_table(signoff):
    items, notes = signoff.items("ir")
    rows = []
    for net in ("VDD", "VSS"):
        name = "drop/" + net
        if name not in items:
            raise Failure("%s: no item %s" % (signoff.path, name))
        match = DROP.match(items[name]["text"])
        if not match:
            raise Failure("%s: cannot read %s '%s'" % (signoff.path, name, items[name]["text"]))
        percent, limit, millivolts = float(match.group(1)), float(match.group(2)), float(match.group(3))
        supply = millivolts / percent * 100
        rows.append([net, "%.2f%%" % percent, "%.1f" % millivolts, "%.0f%%" % limit,
                     "%.2f%%, %.1f mV" % (limit - percent, (limit - percent) * supply / 100),
                     "%s (%s, %s)" % (match.group(4), match.group(5), match.group(6))])
    if not any("ideal supplies" in note for note in notes):
        raise Failure("%s: the drop's note on its supplies is missing" % signoff.path)
    return table("Static IR drop at SS (estimate), with every M9 strap held at the supply",
                 ["Net", "Drop", "mV", "Limit", "Left to the chip", "Worst node (um)"], rows)


def power_table(signoff, limits):
    path = os.path.join(signoff.folder, "power", "instances.tsv")
    added = limits.get("power", {}).get("macro_mw")
    if not added:
        raise Failure("limits hold no power.macro_mw")
    own = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Failure("%s: no header" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure("%s: cannot read '%s'" % (path, line))
        if fields[1] in added:
            own.setdefault(fields[1], []).append(float(fields[5]) * 1000)
    rows = []
    for master in sorted(own):
        values = own[master]
        rows.append([master, len(values), "%.2f to %.2f" % (min(values), max(values)), "%.1f" % added[master],
                     "%.2f to %.2f" % (min(values) + added[master], max(values) + added[master])])
    if set(own) != set(added):
        raise Failure("%s: SRAMs %s, limits name %s" % (path, sorted(own), sorted(added)))
    total = signoff.figure("power_mw")
    macro = signoff.figure("macro_power_mw")
    views = sum(sum(values) for values in own.values())
    extra = sum(added[master] * len(values) for master, values in own.items())
    if abs(views + extra - macro) > 0.05:
        raise Failure("the SRAM power of the instances (%.2f + %.2f mW) differs from macro_power_mw %.2f"
                      % (views, extra, macro))
    rows.append(["all SRAMs", sum(len(values) for values in own.values()), "%.2f" % views, "%.1f" % extra,
                 "%.2f" % macro])
    rows.append(["block", "", "", "", "%.2f" % total])
    return table("Power on the strip workload at SS (mW, estimates): each SRAM's own view and the limit's macro_mw "
                 "added to it", ["Cell", "Count", "View", "Added", "Taken"], rows)


def port_skew_table(signoff):
    items, notes = signoff.items("clocks")
    rows = []
    for corner in ("SS", "FF"):
        for clock in ("clk", "hclk"):
            name = "port_skew/func/%s/%s" % (corner, clock)
            if name not in items:
                raise Failure("%s: no item %s" % (signoff.path, name))
            match = PORT_SKEW.match(items[name]["text"])
            if not match:
                raise Failure("%s: cannot read %s '%s'" % (signoff.path, name, items[name]["text"]))
            rows.append([corner, clock, match.group(7), ps(float(match.group(5)) * 1000),
                         ps(float(match.group(1)) * 1000), ps(float(match.group(2)) * 1000), match.group(3),
                         ps(float(match.group(4)) * 1000)])
    return table("Port registers in the sign-off timing of mode func: the mean arrival over all registers, the "
                 "largest distance of a port register from it, and that register (ps)",
                 ["Corner", "Clock", "Registers", "Mean", "Distance", "Limit", "Farthest register", "Its arrival"],
                 rows)


WINDOWS = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")


def drc_table(signoff):
    items, notes = signoff.items("drc")
    windows = [WINDOWS.search(note) for note in notes if WINDOWS.search(note)]
    stock = [STOCK.search(note) for note in notes if STOCK.search(note)]
    if len(windows) != 1 or len(stock) != 1:
        raise Failure("%s: the notes of drc do not give the windows and stock markers" % signoff.path)
    markers = signoff.figure("drc_stock_markers")
    if int(stock[0].group(1)) != markers:
        raise Failure("%s: drc_stock_markers %s differs from the note" % (signoff.path, markers))
    rows = [
        ["Markers judged", signoff.figure("drc_violations")],
        ["Stock markers, not judged", "%d in %s rules" % (markers, stock[0].group(2))],
        ["Windows checked", "%s of %s" % windows[0].groups()],
        ["Router violations", signoff.figure("router_violations")],
        ["Verdict of the run", signoff.verdict()],
    ]
    return table("DRC of the final GDS in the sign-off run", ["Item", "Value"], rows)


# ----------------------------------------------------------------------------
#  Tables and their inputs
# ----------------------------------------------------------------------------

class Inputs:
    """Each input is read on first use, so a table fails only on what it needs."""

    def __init__(self, options):
        self.options = options
        self.cache = {}

    def get(self, name, reader):
        if name not in self.cache:
            self.cache[name] = reader()
        return self.cache[name]

    def layout(self):
        return self.get("layout", lambda: Layout(self.options.def_file))

    def settings(self):
        return self.get("settings", lambda: read_settings(os.path.join(ROOT, "flow", "settings.tcl")))

    def limits(self):
        return self.get("limits", lambda: read_toml(os.path.join(ROOT, "signoff", DESIGN + ".limits.toml")))

    def config(self):
        return self.get("config", lambda: read_toml(os.path.join(ROOT, "signoff", DESIGN + ".toml")))

    def timing(self):
        def reader():
            reports = {}
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    path = os.path.join(self.options.timing, "timing_%s_%s.rpt" % (mode, corner))
                    report = read_timing(path)
                    if (report["mode"], report["corner"]) != (mode, corner):
                        raise Failure("%s holds mode %s corner %s" % (path, report["mode"], report["corner"]))
                    reports[(mode, corner)] = report
            return reports
        return self.get("timing", reader)

    def chains(self):
        return self.get("chains", lambda: read_chains(self.options.stitch_log))

    def signoff(self):
        return self.get("signoff", lambda: Signoff(self.options.signoff))


TABLES = {
    "outline":      lambda i: outline_table(i.layout()),
    "pins":         lambda i: pin_table(i.layout(), PIN_TRACK_PITCH),
    "pin_edges":    lambda i: pin_pitch_table(i.layout()),
    "clock_pins":   lambda i: clock_pin_table(i.layout()),
    "obstructions": lambda i: obstruction_table(i.options.lef, i.layout()),
    "straps":       lambda i: strap_table(i.layout(), i.settings()),
    "strap_settings": lambda i: strap_settings_table(i.settings()),
    "m8":           lambda i: m8_table(i.layout()),
    "model_arcs":   lambda i: model_arc_table(i.options.views),
    "clocks":       lambda i: clock_table(i.timing(), read_final_report(i.options.final_report)),
    "references":   lambda i: reference_table(i.signoff()),
    "agreement":    lambda i: agreement_table(i.timing(), i.signoff()),
    "ports":        lambda i: port_table(i.timing(), i.limits(), i.config()),
    "port_paths":   lambda i: worst_path_table(i.timing()),
    "chains":       lambda i: chain_table(i.layout(), i.chains(), i.settings()),
    "shift":        lambda i: shift_table(i.timing(), clock_periods(os.path.join(ROOT, "constraints", "shift.sdc"))),
    "gates":        lambda i: gate_table(i.timing()),
    "enable":       lambda i: enable_table(i.timing()),
    "ir":           lambda i: ir_table(i.signoff()),
    "power":        lambda i: power_table(i.signoff(), i.limits()),
    "port_skew":    lambda i: port_skew_table(i.signoff()),
    "drc":          lambda i: drc_table(i.signoff()),
}

MARKER = re.compile(r"^\.\.  figures (\w+)\s*$")


def update(path, inputs):
    """Replace the table after each '..  figures NAME' comment of a document."""
    lines = read_text(path).splitlines()
    output = []
    index = 0
    count = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        index += 1
        match = MARKER.match(line)
        if not match:
            continue
        name = match.group(1)
        if name not in TABLES:
            raise Failure("%s:%d: no table %s" % (path, index, name))
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index >= len(lines) or not lines[index].startswith(".. table::"):
            raise Failure("%s:%d: no table after the marker of %s" % (path, index, name))
        rules = 0
        while index < len(lines) and rules < 3:
            if lines[index].strip().startswith("=") and set(lines[index].strip()) <= set("= "):
                rules += 1
            index += 1
        if rules < 3:
            raise Failure("%s: the table of %s has no end" % (path, name))
        output.append("")
        output.extend(TABLES[name](inputs).rstrip("\n").splitlines())
        count += 1
    if count == 0:
        raise Failure("%s holds no figure marker" % path)
    with open(path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    return count


def main():
    parser = argparse.ArgumentParser(description="Print the figure tables of doc/integration.rst")
    parser.add_argument("tables", nargs="*", help="tables to print (default all): %s" % ", ".join(TABLES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of the run")
    parser.add_argument("--def", dest="def_file", help="final DEF (default BUILD/flow/final.def)")
    parser.add_argument("--views", help="hand-off views (default BUILD/views)")
    parser.add_argument("--lef", help="LEF abstract (default VIEWS/%s.lef)" % DESIGN)
    parser.add_argument("--stitch-log", help="scan stitch log (default BUILD/flow/7_scan_stitch.log)")
    parser.add_argument("--final-report", help="flow's final report (default BUILD/flow/reports/final.rpt)")
    parser.add_argument("--signoff", help="sign-off output folder (default BUILD/signoff/full)")
    parser.add_argument("--timing", help="reports of scripts/integration_timing.tcl (default BUILD/integration)")
    parser.add_argument("--update", metavar="DOC", help="replace the marked tables of DOC instead of printing")
    options = parser.parse_args()

    options.def_file = options.def_file or os.path.join(options.build, "flow", "final.def")
    options.views = options.views or os.path.join(options.build, "views")
    options.lef = options.lef or os.path.join(options.views, DESIGN + ".lef")
    options.stitch_log = options.stitch_log or os.path.join(options.build, "flow", "7_scan_stitch.log")
    options.final_report = options.final_report or os.path.join(options.build, "flow", "reports", "final.rpt")
    options.signoff = options.signoff or os.path.join(options.build, "signoff", "full")
    options.timing = options.timing or os.path.join(options.build, "integration")
    inputs = Inputs(options)

    try:
        if options.update:
            count = update(options.update, inputs)
            print("integration_figures: %d tables of %s written" % (count, options.update))
            return 0
        names = options.tables or list(TABLES)
        unknown = [name for name in names if name not in TABLES]
        if unknown:
            raise Failure("no table %s" % ", ".join(unknown))
        for name in names:
            print(TABLES[name](inputs))
    except Failure as failure:
        print("integration_figures: FAIL %s" % failure, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
