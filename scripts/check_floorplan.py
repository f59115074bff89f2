#!/usr/bin/env python3
# ============================================================================
#  check_floorplan.py
#  Floorplan and scan targets held against the placed design
# ============================================================================

import argparse
import os
import re
import sys

from pin_map import PinMapError, cells, compare_pins, read_pin_map, table_lines

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# clock and buffer cells that a chain or a clock path passes through
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}

SCAN_TITLE = ".. table:: Scan chains"
SCAN_HEADING = ["Chain", "Clock", "Flops", "Branches", "Crossings"]

# largest difference in length between two chains of one clock, in flops
LENGTH_SPREAD = 2

# pin shape corner (x, y) turned by a DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------------
#  Readers
# ----------------------------------------------------------------------------

def braced(text, start):
    """End of the brace group that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces from offset {start}")


def list_words(text):
    """Words of a Tcl list, with a braced word given as its inner text."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            end = braced(text, index)
            words.append(text[index + 1:end - 1].strip())
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    """Values of the flow's settings file, as text or word lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set[ \t]+(\w+)[ \t]+(\{|\S+)", text, re.M):
        value = match.group(2)
        if value == "{":
            end = braced(text, match.start(2))
            value = list_words(text[match.start(2) + 1:end - 1])
        settings[match.group(1)] = value
    return settings


def read_macro_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        statements = [statement.strip() for statement in match.group(2).split(";")]
        sections[match.group(1)] = [statement for statement in statements if statement.startswith("-")]
    return sections


def pin_shapes(statement):
    """Layer and box in database units of every shape of a DEF pin."""
    shapes = []
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if place is None:
            raise ValueError(f"unplaced pin: {statement[:60]}")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        pattern = r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for layer, *corners in re.findall(pattern, port):
            x0, y0, x1, y1 = map(int, corners)
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return shapes


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die_units = die
        self.die = [value / self.dbu for value in die]
        sections = def_sections(text)

        self.components = {}
        for statement in sections.get("COMPONENTS", []):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location)

        self.pins = {}
        self.pin_shapes = {}
        for statement in sections.get("PINS", []):
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            special = "+ SPECIAL" in statement
            self.pins.setdefault(name, []).append((layers, location, special))
            if not special:
                self.pin_shapes.setdefault(name.replace("\\", ""), []).extend(pin_shapes(statement))

        self.nets = {}
        for statement in sections.get("NETS", []):
            name = statement.split()[1]
            # Pins come before the first property; routed points follow it.
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])

        self.straps = []
        for statement in sections.get("SPECIALNETS", []):
            net = statement.split()[1]
            pattern = r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
            for layer, width, x0, y0, x1, y1 in re.findall(pattern, statement):
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                self.straps.append((net, layer, int(width) / self.dbu,
                                    x0 / self.dbu, y0 / self.dbu, x1 / self.dbu, y1 / self.dbu))

        # net of each instance pin, and the driver of each net
        self.net_of = {}
        for net, terminals in self.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            master = self.components[instance][0]
            if pin in ("Y", "QN", "GCLK", "H", "L") or master.startswith(("fakeregfile",)):
                return (instance, pin)
        return None

    def clock_branch(self, instance):
        """The clock gate nearest a register's clock pin, or the clock port if none."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = None if net is None else self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN" or driver[1] == "GCLK":
                return driver[1] if driver[0] == "PIN" else driver[0]
            if driver[1] != "Y":
                return None
            net = self.net_of.get((driver[0], "A"))
        return None


def read_scan_table(spec_path):
    """Flops and crossings of each chain, from the specification's table."""
    lines, borders = table_lines(spec_path, SCAN_TITLE, "scan chain")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    heading, _ = cells(lines[borders[0] + 1], spans)
    if heading != SCAN_HEADING:
        raise PinMapError(f"scan chain columns {heading}, expected {SCAN_HEADING}")
    chains = {}
    for index in range(borders[1] + 1, borders[2]):
        line = lines[index]
        if not line.strip():
            continue
        values, stray = cells(line, spans)
        if stray or not all(values) or not all(value.isdigit() for value in values[:1] + values[2:]):
            raise PinMapError(f"scan chain line {index + 1} does not fit the columns: {line.strip()!r}")
        chain, clock, flops, branches, crossings = values
        if chain in chains:
            raise PinMapError(f"scan chain line {index + 1}: chain {chain} given twice")
        chains[chain] = (clock, int(flops), int(branches), int(crossings))
    return chains


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, settings, sizes, spec):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.spec = spec
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)

    def box(self, name):
        master, (x, y, orientation) = self.layout.components[name]
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        margin = float(self.settings["core_margin"])
        x0, y0, x1, y1 = self.layout.die
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def srams(self):
        return [name for name, (master, _) in self.layout.components.items()
                if master in self.settings["sram_masters"]]

    def check_outline(self):
        x0, y0, x1, y1 = self.layout.die
        aspect = (x1 - x0) / (y1 - y0)
        target = float(self.settings["core_aspect"])
        self.note(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f}")
        if abs(aspect - target) > 0.002 * target:
            self.fail(f"die aspect {aspect:.4f}, target {target}")
        if abs(float(self.settings["core_utilization"]) - 0.53) > 1e-6:
            self.fail(f"starting utilization set to {self.settings['core_utilization']}, target 0.53")

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for name, (master, location) in self.layout.components.items():
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = self.sizes[master]
            area += width * height
        utilization = area / ((x1 - x0) * (y1 - y0))
        self.note(f"placed utilization {utilization:.3f}")
        if utilization > float(self.settings.get("max_placed_utilization", 0.75)):
            self.fail(f"placed utilization {utilization:.3f} over the limit")

    def check_macros(self):
        srams = self.srams()
        expected = [name.replace("\\", "") for name in self.settings["sram_row"]]
        found = sorted(name.replace("\\", "") for name in srams)
        if found != sorted(expected):
            self.fail(f"SRAMs {found} differ from the row {expected}")
            return
        core = self.core()
        tops = set()
        row = sorted(srams, key=lambda name: self.box(name)[0])
        for name in row:
            x0, y0, x1, y1 = self.box(name)
            tops.add(round(y1, 3))
            if y1 < core[3] - 2.2 or x0 < core[0] or x1 > core[2]:
                self.fail(f"{name} is not in the north row inside the core")
        if len(tops) > 2:
            self.fail(f"SRAM tops at {sorted(tops)}: not one row")
        channel = float(self.settings["sram_channel"])
        for first, second in zip(row[0::2], row[1::2]):
            first_orientation = self.layout.components[first][1][2]
            second_orientation = self.layout.components[second][1][2]
            if (first_orientation, second_orientation) != ("FN", "N"):
                self.fail(f"{first} {first_orientation} and {second} {second_orientation} do not face each other (FN, N)")
            gap = self.box(second)[0] - self.box(first)[2]
            if abs(gap - channel) > 0.5:
                self.fail(f"channel between {first} and {second} is {gap:.2f} um, target {channel}")
        self.note(f"{len(row)} SRAMs in one north row, {len(row) // 2} facing pairs")

    def check_halos(self):
        halo = float(self.settings["sram_halo"])
        boxes = [self.box(name) for name in self.srams()]
        intruders = []
        for name, (master, location) in self.layout.components.items():
            if master in self.settings["sram_masters"] or location is None or master.startswith("TAPCELL"):
                continue
            x0, y0, x1, y1 = self.box(name)
            for bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 + halo - 1e-3 and x1 > bx0 - halo + 1e-3 and y0 < by1 + halo - 1e-3 and y1 > by0 - halo + 1e-3:
                    intruders.append(name)
                    break
        if intruders:
            self.fail(f"{len(intruders)} cells inside an SRAM halo, such as {intruders[:3]}")
        self.note(f"SRAM halo of {halo} um kept")

    def check_pins(self):
        try:
            expected = read_pin_map(self.spec)
        except (OSError, PinMapError) as error:
            self.fail(f"pin map: {error}")
            return
        faults = compare_pins(self.layout.pin_shapes, expected, self.layout.die_units, self.layout.dbu)
        for text in faults[:20]:
            self.fail(text)
        if len(faults) > 20:
            self.fail(f"{len(faults) - 20} more pin faults")
        if not faults:
            self.note(f"{len(expected)} signal pins held to the pin map of {self.spec}")

    def check_layers(self):
        top_signal = self.settings["max_route_layer"]
        for name, shapes in self.layout.pins.items():
            for layers, location, special in shapes:
                for layer in layers:
                    if special and layer != "M9":
                        self.fail(f"supply pin {name} on {layer}, not M9")
                    if not special and LAYERS.index(layer) > LAYERS.index(top_signal):
                        self.fail(f"signal pin {name} on {layer}, above {top_signal}")
        supplies = {name for name, shapes in self.layout.pins.items() if any(special for _, _, special in shapes)}
        if supplies != {"VDD", "VSS"}:
            self.fail(f"supply pins {sorted(supplies)}, not VDD and VSS")

        # a VDD and a VSS M9 strap across every SRAM
        for name in self.srams():
            x0, y0, x1, y1 = self.box(name)
            for net in ("VDD", "VSS"):
                crossing = [strap for strap in self.layout.straps
                            if strap[0] == net and strap[1] == "M9" and strap[3] == strap[5]
                            and x0 <= strap[3] - strap[2] / 2 and strap[3] + strap[2] / 2 <= x1
                            and min(strap[4], strap[6]) <= y0 and max(strap[4], strap[6]) >= y1]
                if not crossing:
                    self.fail(f"no {net} M9 strap across {name}")
        self.note(f"signal pins up to {top_signal}, supply pins on M9")

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if instance != "PIN"]

    def clock_of(self, instance):
        net = self.layout.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.layout.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            source_pin = {"Y": "A", "GCLK": "CLK"}.get(driver[1])
            if source_pin is None:
                return None
            net = self.layout.net_of.get((driver[0], source_pin))
        return None

    def follow(self, net, scan_out):
        """The next flop's scan input, or "end" at the scan output, through buffers."""
        seen = set()
        nets = [net]
        while nets:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", scan_out) in self.layout.nets.get(net, []):
                return "end"
            for instance, pin in self.loads(net):
                if pin == "SI":
                    return instance
            for instance, pin in self.loads(net):
                master = self.layout.components[instance][0]
                # Repair after placement may leave inverter pairs on a hop.
                if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                    nets.append(self.layout.net_of.get((instance, "Y")))
        return None

    def check_chains(self):
        chains = self.settings["scan_chains"]
        pattern = self.settings["sync_first_stage"].replace(".", r"\.").replace("*", ".*")
        flops = {name for name, (master, _) in self.layout.components.items() if master.startswith("SDFH")}
        plain = [name for name, (master, _) in self.layout.components.items() if master.startswith("DFF")]

        # Spare flops are on no chain.
        prefix = self.settings.get("spare_prefix")
        spares = {name for name in flops if prefix and name.startswith(prefix)}
        flops -= spares
        if plain:
            self.fail(f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
        stitched = set()
        orders = {}
        for chain, clock in zip(chains[0::2], chains[1::2]):
            net = self.layout.net_of.get(("PIN", f"scan_in[{chain}]"))
            order = []
            while net is not None and len(order) <= len(flops):
                reached = self.follow(net, f"scan_out[{chain}]")
                if reached == "end":
                    break
                order.append(reached)
                net = None if reached is None else self.layout.net_of.get((reached, "QN"))
            else:
                self.fail(f"chain {chain} does not reach scan_out[{chain}]")
                continue
            if not order:
                self.fail(f"chain {chain} is empty")
                continue
            clocks = {self.clock_of(instance) for instance in order}
            if clocks != {clock}:
                self.fail(f"chain {chain} runs on {sorted(map(str, clocks))}, not {clock}")
            last = order[-1].replace("\\", "")
            if re.fullmatch(pattern, last):
                self.fail(f"chain {chain} ends on the synchronizer stage {last}")
            stitched.update(order)
            orders[chain] = (clock, order)
        if len(chains) // 2 != 8:
            self.fail(f"{len(chains) // 2} chains, target 8")
        if stitched & spares:
            self.fail(f"{len(stitched & spares)} spare flops are on a chain, such as {sorted(stitched & spares)[:3]}")
        if flops - stitched:
            self.fail(f"{len(flops - stitched)} scan flops are in no chain")
        if spares:
            self.note(f"{len(spares)} spare flops ({prefix}*) on no chain")
        self.check_chain_order(orders)

    def check_chain_order(self, orders):
        """Each clock branch in one run, lengths balanced, crossings as specified."""
        try:
            specified = read_scan_table(self.spec)
        except (OSError, PinMapError) as error:
            self.fail(f"scan chains: {error}")
            specified = {}
        if specified and set(specified) != set(orders):
            self.fail(f"the scan chain table holds chains {sorted(specified)}, the layout {sorted(orders)}")

        # a branch may leave one chain only at its end and go on at the start of the next
        runs_of = {}
        lengths_of = {}
        sequence = {chain: index for index, chain in enumerate(orders)}
        for chain, (clock, order) in orders.items():
            branches = [self.layout.clock_branch(instance) for instance in order]
            runs = [branch for index, branch in enumerate(branches) if index == 0 or branch != branches[index - 1]]
            crossings = len(runs) - 1
            lengths_of.setdefault(clock, []).append(len(order))
            for position, branch in enumerate(runs):
                runs_of.setdefault(branch, []).append((chain, position, len(runs)))
            self.note(f"chain {chain} on {clock}: {len(order)} flops, {len(set(runs))} branches, "
                      f"{crossings} crossings")

            if chain not in specified:
                continue
            spec_clock, spec_flops, spec_branches, spec_crossings = specified[chain]
            if spec_clock != clock:
                self.fail(f"chain {chain} on {clock}, specified on {spec_clock}")
            if abs(len(order) - spec_flops) > LENGTH_SPREAD:
                self.fail(f"chain {chain} has {len(order)} flops, specified {spec_flops}")
            if crossings > spec_crossings:
                self.fail(f"chain {chain} crosses between clock branches {crossings} times, "
                          f"specified at most {spec_crossings}")

        split = []
        for branch, places in sorted(runs_of.items(), key=lambda item: str(item[0])):
            if len(places) == 1:
                continue
            inner = [chain for chain, position, count in places[1:-1] if count != 1]
            broken = len({chain for chain, _, _ in places}) < len(places)
            ends = places[0][1] == places[0][2] - 1 and places[-1][1] == 0
            ends = ends and all(sequence[after[0]] == sequence[before[0]] + 1
                                for before, after in zip(places, places[1:]))
            if broken or inner or not ends:
                names = ", ".join(sorted({str(chain) for chain, _, _ in places}))
                split.append(f"clock branch {branch} is split into {len(places)} runs in chains {names}, "
                             f"not only where one chain ends and the next begins")
        for text in split[:10]:
            self.fail(text)
        if len(split) > 10:
            self.fail(f"{len(split) - 10} more clock branches are split")

        for clock, lengths in sorted(lengths_of.items()):
            if max(lengths) - min(lengths) > LENGTH_SPREAD:
                self.fail(f"the {clock} chains hold {min(lengths)} to {max(lengths)} flops, "
                          f"more than {LENGTH_SPREAD} apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    checker = Checker(Layout(arguments.def_file), read_settings(arguments.settings), read_macro_sizes(LEF_DIR),
                      arguments.spec)
    for check in (checker.check_outline, checker.check_utilization, checker.check_macros, checker.check_halos,
                  checker.check_pins, checker.check_layers, checker.check_chains):
        check()

    lines = checker.lines + [f"FAIL {text}" for text in checker.failures]
    lines.append("floorplan check " + ("failed" if checker.failures else "passed"))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
