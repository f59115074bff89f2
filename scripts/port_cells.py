#!/usr/bin/env python3
# ============================================================================
#  port_cells.py
#  Distance from data pins to their port cells
# ============================================================================

import argparse
import os
import re
import statistics
import sys

PORTS = ["vtx_data", "tri_data", "idx_data", "hwdata"]
FLOPS = ("SDFH", "SDFL", "DFFH", "DFFL", "ASYNC_DFFH")
OUTPUT_PINS = ("Y", "QN", "GCLK")

# Logic levels searched from an input buffer to the first register
DEPTH = 4


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
#  Placed layout
# ----------------------------------------------------------------------------

class Placement:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure("missing file %s" % path)
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if units is None or die is None:
            raise Failure("%s has no units or die area" % path)
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.cells = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            location = None if place is None else (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            self.cells[words[1].replace("\\", "")] = (words[2], location)

        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1].replace("\\", "")
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if place is not None:
                self.pins[name] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)

        self.nets = {}
        self.net_of = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1].replace("\\", "")
            terminals = [(instance.replace("\\", ""), pin)
                         for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if match is None:
            raise Failure("no %s section" % name)
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def location(self, instance):
        master, location = self.cells[instance]
        if location is None:
            raise Failure("%s (%s) is not placed" % (instance, master))
        return location

    def edge(self, point):
        x, y = point
        x0, y0, x1, y1 = self.die
        sides = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(sides, key=sides.get)


# ----------------------------------------------------------------------------
#  Port cells of one bit
# ----------------------------------------------------------------------------

def port_buffer(layout, port):
    cells = [(instance, pin) for instance, pin in layout.nets.get(layout.net_of.get(("PIN", port)), [])
             if instance != "PIN"]
    if len(cells) != 1 or not layout.cells[cells[0][0]][0].startswith("BUF"):
        raise Failure("%s has no port buffer of its own: %s" % (port, ", ".join(instance for instance, _ in cells)))
    return cells[0]


def input_register(layout, buffer):
    """The registers first reached from an input buffer through logic."""
    nets = [layout.net_of.get((buffer, "Y"))]
    seen = set()
    for _ in range(DEPTH):
        found = []
        following = []
        for net in nets:
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN" or (instance, pin) in seen or pin in OUTPUT_PINS:
                    continue
                seen.add((instance, pin))
                master = layout.cells[instance][0]
                if master.startswith(FLOPS):
                    if pin == "D":
                        found.append(instance)
                else:
                    following.append(layout.net_of.get((instance, "Y")))
        if found:
            return found
        nets = [net for net in following if net is not None]
    return []


def output_register(layout, buffer):
    """The register behind an output buffer, through buffers and inverters."""
    net = layout.net_of.get((buffer, "A"))
    for _ in range(DEPTH):
        drivers = [(instance, pin) for instance, pin in layout.nets.get(net, [])
                   if instance != "PIN" and pin in OUTPUT_PINS]
        if len(drivers) != 1:
            return []
        instance, pin = drivers[0]
        if pin == "QN":
            return [instance]
        if not layout.cells[instance][0].startswith(("BUF", "INV", "HB")):
            return []
        net = layout.net_of.get((instance, "A"))
    return []


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def measure(layout, group):
    bits = sorted((name for name in layout.pins if re.fullmatch(re.escape(group) + r"\[\d+\]", name)),
                  key=lambda name: int(name.split("[")[1].rstrip("]")))
    if not bits:
        raise Failure("no pin of %s" % group)
    edges = set()
    buffers = []
    across = []
    along = []
    for bit in bits:
        pin = layout.pins[bit]
        edge = layout.edge(pin)
        edges.add(edge)
        buffer, buffer_pin = port_buffer(layout, bit)
        x, y = layout.location(buffer)
        buffers.append(abs(x - pin[0]) + abs(y - pin[1]))

        registers = input_register(layout, buffer) if buffer_pin == "A" else output_register(layout, buffer)
        if not registers:
            raise Failure("no register found behind %s through %s" % (bit, buffer))

        # Where a bit reaches several registers at one depth, the nearest counts.
        places = sorted((abs(rx - pin[0]) + abs(ry - pin[1]), rx, ry)
                        for rx, ry in (layout.location(register) for register in registers))
        _, x, y = places[0]
        if edge in ("west", "east"):
            across.append(abs(x - pin[0]))
            along.append(abs(y - pin[1]))
        else:
            across.append(abs(y - pin[1]))
            along.append(abs(x - pin[0]))
    if len(edges) != 1:
        raise Failure("%s stands on more than one edge: %s" % (group, ", ".join(sorted(edges))))
    return {
        "bits": len(bits),
        "edge": edges.pop(),
        "buffer": (statistics.median(buffers), max(buffers)),
        "across": (statistics.median(across), max(across)),
        "along": (statistics.median(along), max(along)),
    }


def report(options):
    layout = Placement(options.def_file)
    lines = ["Port cells of %s, distances from the pin in um" % options.def_file, "",
             "Buffer: Manhattan distance from the pin to the cell's origin. Register: distance of its origin",
             "across and along the edge.", ""]
    lines.append("%-10s %5s %-6s %16s %16s %16s" % ("Port", "Bits", "Edge", "Buffer med, max", "Across med, max",
                                                     "Along med, max"))
    for group in options.ports:
        figures = measure(layout, group)
        lines.append("%-10s %5d %-6s %16s %16s %16s" % (
            group, figures["bits"], figures["edge"],
            *("%.1f, %.1f" % figures[key] for key in ("buffer", "across", "along"))))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Distance from each data pin to its port buffer and register")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ports", nargs="+", default=PORTS)
    options = parser.parse_args()
    try:
        text = report(options)
    except (Failure, OSError, ValueError) as failure:
        print("port_cells: FAIL %s" % failure)
        return 1
    sys.stdout.write(text)
    print("port_cells: report in %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
