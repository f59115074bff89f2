#!/usr/bin/env python3
# ============================================================================
#  spare_report.py
#  Spare cell clusters, their ties and distances
# ============================================================================

import argparse
import gzip
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import read_settings

SETTING_KEYS = ["spare_prefix", "spare_columns", "spare_rows", "spare_cells", "spare_tie_cell", "scan_chains",
                "sram_halo"]
SWAPPED = ("E", "W", "FE", "FW")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
SLEW_INDEX = 2
LOAD_INDICES = (1, 3)
DEPTH = 64
PERCENTILE = 0.95
WORST_LISTED = 5
USED_COLUMNS = ["gate", "kind", "spare", "cell", "register"]
BIN_SIZE = 10.0

TIE_KIND = re.compile(r"tie(_[a-z]+)?")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")

PROPERTY = re.compile(r"(?:^|\s)\+(?=\s)")
REGION = re.compile(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(?: \+ TYPE \w+)? ;\s*")


class Failure(Exception):
    pass


def tie_net(cluster, tie):
    """The net of a cluster's tie cell: spare_NN_tie_a drives spare_NN_low_a."""
    return f"{cluster}_low_{tie.rsplit('_', 1)[-1]}"


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# ----------------------------------------------------------------------------
#  Settings and wire
# ----------------------------------------------------------------------------

def spare_settings(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    try:
        settings = read_settings(path)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    missing = [key for key in SETTING_KEYS if key not in settings]
    if missing:
        raise Failure(f"{path} sets no {', '.join(missing)}")

    cells = settings["spare_cells"]
    if not isinstance(cells, list) or not cells or len(cells) % 2:
        raise Failure(f"{path}: spare_cells is not a list of kinds and masters")
    kinds = dict(zip(cells[0::2], cells[1::2]))
    if len(kinds) != len(cells) // 2 or any(TIE_KIND.fullmatch(kind) for kind in kinds):
        raise Failure(f"{path}: spare_cells names a kind twice or names a tie")
    try:
        columns, rows = int(settings["spare_columns"]), int(settings["spare_rows"])
        fanout = int(settings.get("spare_tie_fanout", 0)) or None
        halo = float(settings["sram_halo"])
    except (TypeError, ValueError):
        raise Failure(f"{path}: spare_columns, spare_rows, spare_tie_fanout or sram_halo is not a number")
    chains = settings["scan_chains"]
    if not isinstance(chains, list) or len(chains) % 2:
        raise Failure(f"{path}: scan_chains is not a list of chains and clocks")
    return {
        "prefix": settings["spare_prefix"],
        "columns": columns,
        "rows": rows,
        "kinds": kinds,
        "tie": settings["spare_tie_cell"],
        "fanout": fanout,
        "halo": halo,
        "clocks": set(chains[1::2]),
    }


def wire_rc(path):
    """Resistance (kohm/um) and capacitance (fF/um) of the signal wire estimate."""
    found = None
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] != ["set_wire_rc", "-signal"]:
                continue
            options = dict(zip(words[2::2], words[3::2]))
            if len(words) != 6 or set(options) != {"-resistance", "-capacitance"}:
                raise Failure(f"{path}:{line_number}: cannot read '{line.strip()}'")
            where = f"{path}:{line_number}"
            found = (number(options["-resistance"], where), number(options["-capacitance"], where))
    if found is None:
        raise Failure(f"{path} has no set_wire_rc -signal")
    return found


def read_used(path):
    """Rows of an ECO's spare assignment, each with its line number."""
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    rows = []
    header = None
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if header is None:
                header = fields
                missing = [column for column in USED_COLUMNS if column not in header]
                if missing:
                    raise Failure(f"{path}:{line_number}: the header has no {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                raise Failure(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if any(other["spare"] == row["spare"] for other in rows):
                raise Failure(f"{path}:{line_number}: {row['spare']} is listed twice")
            row["line"] = line_number
            rows.append(row)
    if header is None:
        raise Failure(f"{path} has no header")
    return rows


# ----------------------------------------------------------------------------
#  LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Class, size and signal pins of every macro, and the size of every site."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
        macro = None
        pin = None
        with opened(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                where = f"{path}:{line_number}"
                if macro is None:
                    if words[0] == "MACRO" and len(words) != 2:
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        name = words[1]
                        macro = {"class": "SITE" if words[0] == "SITE" else None, "size": None, "pins": {}}
                        macros[name] = macro
                    continue
                if words == ["END", name]:
                    if macro["size"] is None:
                        raise Failure(f"{where}: {name} has no SIZE")
                    macro = None
                elif words[0] == "MACRO":
                    raise Failure(f"{where}: MACRO inside {name}")
                elif pin is None and words[0] == "CLASS":
                    if words[-1] != ";" or len(words) < 3:
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    if macro["class"] != "SITE":
                        macro["class"] = " ".join(words[1:-1])
                elif pin is None and words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    macro["size"] = (number(words[1], where), number(words[3], where))
                elif words[0] == "PIN" and pin is None:
                    if len(words) != 2:
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words == ["END", pin]:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    if len(words) != 3 or words[2] != ";":
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    macro["pins"][pin][words[0].lower()] = words[1]
        if macro is not None:
            raise Failure(f"{path}: {name} has no END")
    return macros


def signal_pins(macro, direction):
    return sorted(name for name, pin in macro["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


def clock_pins(macro):
    return sorted(name for name, pin in macro["pins"].items() if pin["use"] == "CLOCK")


# ----------------------------------------------------------------------------
#  DEF
# ----------------------------------------------------------------------------

def component(statement, where):
    """Name, master, status, origin and orientation of a COMPONENTS statement."""
    words = statement.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Failure(f"{where}: cannot read component '{statement[:80]}'")
    name, master = words[1], words[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            raise Failure(f"{where}: cannot read component '{statement[:80]}'")
        keyword = words[index + 1]
        if keyword in PLACED:
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise Failure(f"{where}: cannot read the place of {name}")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise Failure(f"{where}: cannot read the place of {name}")
            status, orientation = keyword, place[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        else:
            raise Failure(f"{where}: cannot read '+ {keyword}' of component {name}")
    if index != len(words) - 1:
        raise Failure(f"{where}: cannot read component '{statement[:80]}'")
    return name, (master, status, x, y, orientation)


def connections(text, where):
    """Name and (instance, pin) terminals of the head of a NETS statement."""
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise Failure(f"{where}: cannot read net '{text[:80]}'")
    terminals = []
    index = 2
    while index < len(words):
        group = words[index:index + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            raise Failure(f"{where}: cannot read the terminals of net {words[1]}")
        terminals.append((group[1], group[2]))
        index += 4
    return words[1], terminals


def read_def(path, components_only=False):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    layout = {"dbu": None, "rows": [], "components": {}, "nets": {}, "regions": {}}
    declared = {}
    section = None
    statement = ""
    head = None
    start = 0
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                where = f"{path}:{line_number}"
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or words[4] != ";":
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    layout["dbu"] = number(words[3], where)
                elif words[:1] == ["ROW"]:
                    row = ROW.fullmatch(line.strip())
                    if row is None:
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    layout["rows"].append((row.group(1), *(int(value) for value in row.groups()[1:])))
                elif len(words) == 3 and words[0] in ("COMPONENTS", "NETS", "REGIONS") and words[2] == ";":
                    section = words[0]
                    declared[section] = int(number(words[1], where))
                continue

            if line.startswith("END " + section):
                if statement or head is not None:
                    raise Failure(f"{path}:{start}: unterminated statement in {section}")
                if section == "COMPONENTS" and components_only:
                    break
                section = None
                continue
            if not statement and head is None:
                start = line_number
            ended = line.rstrip().endswith(";")

            # The terminals of a net come before its first property. The
            # routing after it is not read.
            if section == "NETS":
                if head is None:
                    statement += line
                    if ended or PROPERTY.search(line):
                        head = PROPERTY.split(statement, maxsplit=1)[0].rstrip().rstrip(";")
                        statement = ""
                if not ended:
                    continue
                name, terminals = connections(head, f"{path}:{start}")
                if name in layout["nets"]:
                    raise Failure(f"{path}:{start}: net {name} given twice")
                layout["nets"][name] = terminals
                head = None
                continue

            statement += line
            if not ended:
                continue
            if section == "COMPONENTS":
                name, entry = component(statement, f"{path}:{start}")
                if name in layout["components"]:
                    raise Failure(f"{path}:{start}: component {name} given twice")
                layout["components"][name] = entry
            else:
                region = REGION.fullmatch(statement)
                if region is None:
                    raise Failure(f"{path}:{start}: cannot read region '{statement.strip()[:80]}'")
                layout["regions"][region.group(1)] = tuple(int(value) for value in region.groups()[1:])
            statement = ""

    if section is not None and not (components_only and section == "COMPONENTS"):
        raise Failure(f"{path}: no END {section}")
    if layout["dbu"] is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    wanted = ["COMPONENTS"] if components_only else ["COMPONENTS", "NETS"]
    for name in wanted:
        if name not in declared:
            raise Failure(f"{path} has no {name} section")
    read = {"COMPONENTS": len(layout["components"]), "NETS": len(layout["nets"]),
            "REGIONS": len(layout["regions"])}
    for name, count in declared.items():
        if name in wanted + ["REGIONS"] and read[name] != count:
            raise Failure(f"{path}: {read[name]} of {count} {name} statements read")
    return layout


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"[^"]*"|[^\s(){}:;,"\\]+|[(){}:;,]', re.S)


def liberty_tokens(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{where}, line {line} of the group: cannot read '{text[position:position + 40]}'")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def liberty_group(tokens, index, where):
    """The group that starts at tokens[index], as (kind, arguments, attributes, groups), and the index after it."""
    kind = tokens[index]
    arguments, index = liberty_arguments(tokens, index + 1, where)
    if index >= len(tokens) or tokens[index] != "{":
        raise Failure(f"{where}: group {kind} does not open")
    index += 1
    attributes = {}
    groups = []
    while True:
        if index >= len(tokens):
            raise Failure(f"{where}: group {kind} does not close")
        token = tokens[index]
        if token == "}":
            return (kind, arguments, attributes, groups), index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens) or tokens[index + 2] in "(){}:;,":
                raise Failure(f"{where}: attribute {token} has no value")
            attributes[token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            values, after = liberty_arguments(tokens, index + 1, where)
            if after < len(tokens) and tokens[after] == "{":
                group, index = liberty_group(tokens, index, where)
                groups.append(group)
            elif after < len(tokens) and tokens[after] == ";":
                attributes[token] = values
                index = after + 1
            else:
                raise Failure(f"{where}: cannot read statement {token} of group {kind}")
        else:
            raise Failure(f"{where}: cannot read '{token}' in group {kind}")


def liberty_arguments(tokens, index, where):
    if index >= len(tokens) or tokens[index] != "(":
        raise Failure(f"{where}: expected '(' after {tokens[index - 1]}")
    values = []
    index += 1
    while index < len(tokens) and tokens[index] != ")":
        if tokens[index] != ",":
            if tokens[index] in "(){}:;":
                raise Failure(f"{where}: cannot read the arguments of {tokens[index - 1]}")
            values.append(tokens[index].strip('"'))
        index += 1
    if index >= len(tokens):
        raise Failure(f"{where}: arguments do not close")
    return values, index + 1


def enclosed(text, start, where):
    """The text from start to the brace that closes the first brace after it."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure(f"{where}: group does not close")


def numbers(text, where):
    return [number(value, where) for value in text.replace(",", " ").split()]


def read_liberty(paths, masters):
    """Output slope of each master, in ps/fF: the worst cell_rise or cell_fall
    of any arc to an output, at the third input slew, between the second and
    fourth load."""
    slopes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
        with opened(path) as handle:
            try:
                text = handle.read()
            except (OSError, EOFError, UnicodeDecodeError) as error:
                raise Failure(f"cannot read {path}: {error}")

        # units
        time_unit = re.search(r"^\s*time_unit\s*:\s*\"?1(ps|ns)\"?\s*;", text, re.M)
        load_unit = re.search(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)\s*;", text, re.M | re.I)
        if time_unit is None or load_unit is None:
            raise Failure(f"{path}: no time_unit of 1ps or 1ns, or no capacitive_load_unit of 1 ff or pf")
        scale = 1000.0 if time_unit.group(1) == "ns" else 1.0
        scale /= 1000.0 if load_unit.group(1).lower() == "pf" else 1.0

        templates = {}
        for match in re.finditer(r"^\s*lu_table_template\s*\(", text, re.M):
            where = f"{path}, lu_table_template at offset {match.start()}"
            group, _ = liberty_group(liberty_tokens(enclosed(text, match.start(), where), where), 0, where)
            templates[group[1][0] if group[1] else ""] = group[2]

        for master in masters:
            if master in slopes:
                continue
            match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text, re.M)
            if match is None:
                continue
            where = f"{path}, cell {master}"
            cell, _ = liberty_group(liberty_tokens(enclosed(text, match.start(), where), where), 0, where)
            slopes[master] = cell_slope(cell, templates, scale, where)

    missing = sorted(set(masters) - set(slopes))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing)} in {', '.join(paths)}")
    return slopes


def cell_slope(cell, templates, scale, where):
    worst = None
    for kind, arguments, attributes, groups in cell[3]:
        if kind != "pin" or attributes.get("direction") != "output":
            continue
        for timing in (group for group in groups if group[0] == "timing"):
            for table in (group for group in timing[3] if group[0] in ("cell_rise", "cell_fall")):
                slope = table_slope(table, templates, f"{where}, pin {arguments[0]}") * scale
                worst = slope if worst is None else max(worst, slope)
    if worst is None:
        raise Failure(f"{where}: no cell_rise or cell_fall table to an output")
    return worst


def table_slope(table, templates, where):
    kind, arguments, attributes, _ = table
    name = arguments[0] if arguments else ""
    if name not in templates:
        raise Failure(f"{where}: {kind} uses the unknown template {name}")
    template = templates[name]
    variables = (template.get("variable_1"), template.get("variable_2"))
    first = attributes.get("index_1", template.get("index_1"))
    second = attributes.get("index_2", template.get("index_2"))
    if first is None or second is None or "values" not in attributes:
        raise Failure(f"{where}: {kind} lacks an index or its values")
    first, second = numbers(" ".join(first), where), numbers(" ".join(second), where)
    rows = [numbers(row, where) for row in attributes["values"]]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise Failure(f"{where}: {kind} has {len(rows)} rows against its index")

    if variables == ("input_net_transition", "total_output_net_capacitance"):
        loads = second
        delays = [rows[SLEW_INDEX][index] for index in LOAD_INDICES]
    elif variables == ("total_output_net_capacitance", "input_net_transition"):
        loads = first
        delays = [rows[index][SLEW_INDEX] for index in LOAD_INDICES]
    else:
        raise Failure(f"{where}: template {name} has the variables {variables}")
    low, high = (loads[index] for index in LOAD_INDICES)
    return (delays[1] - delays[0]) / (high - low)


# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, layout, macros, settings, reference, used=None):
        self.layout = layout
        self.macros = macros
        self.settings = settings
        self.reference = reference
        self.used = {row["spare"]: row for row in used or []}
        self.unlisted = ", not in the used list" if used is not None else ""
        self.dbu = layout["dbu"]
        self.failures = []
        self.net_of = {}
        for net, terminals in layout["nets"].items():
            for terminal in terminals:
                self.net_of[terminal] = net
        self.clusters = {}
        self.drivers = {}

    def fail(self, text):
        self.failures.append(text)

    def macro(self, master):
        if master not in self.macros:
            raise Failure(f"no LEF macro {master}")
        return self.macros[master]

    def centre(self, entry):
        master, status, x, y, orientation = entry
        width, height = self.macro(master)["size"]
        if orientation in SWAPPED:
            width, height = height, width
        return x / self.dbu + width / 2, y / self.dbu + height / 2

    # clusters
    def group(self):
        prefix = self.settings["prefix"]
        pattern = re.compile(re.escape(prefix) + r"(\d{2,})_(\w+)")
        for name, entry in self.layout["components"].items():
            if not name.startswith(prefix):
                continue
            match = pattern.fullmatch(name)
            if match is None or not (match.group(2) in self.settings["kinds"] or TIE_KIND.fullmatch(match.group(2))):
                self.fail(f"{name} is named outside the spare scheme {prefix}NN_KIND")
                continue
            cluster = prefix + match.group(1)
            self.clusters.setdefault(cluster, {})[match.group(2)] = name
        return sum(len(members) for members in self.clusters.values())

    def ties(self, members):
        return sorted(kind for kind in members if TIE_KIND.fullmatch(kind))

    def check_members(self, expected):
        if len(self.clusters) != expected:
            self.fail(f"{len(self.clusters)} clusters, the grid of the settings gives {expected}")
        numbers = sorted(int(cluster[len(self.settings["prefix"]):]) for cluster in self.clusters)
        if numbers != list(range(len(numbers))):
            missing = sorted(set(range(max(numbers) + 1)) - set(numbers))
            self.fail(f"the clusters are not numbered from 0 without a gap: no {', '.join(map(str, missing[:5]))}")
        for cluster, members in sorted(self.clusters.items()):
            for kind, master in self.settings["kinds"].items():
                if kind not in members:
                    self.fail(f"{cluster} has no {kind} ({master})")
                    continue
                found = self.layout["components"][members[kind]][0]
                if found != master:
                    self.fail(f"{members[kind]} is {found}, the settings give {master} (resized)")
            if not self.ties(members):
                self.fail(f"{cluster} has no tie cell")
            for kind in self.ties(members):
                found = self.layout["components"][members[kind]][0]
                if found != self.settings["tie"]:
                    self.fail(f"{members[kind]} is {found}, the settings give {self.settings['tie']} (resized)")

    def check_places(self):
        for cluster, members in sorted(self.clusters.items()):
            for kind, name in sorted(members.items()):
                master, status, x, y, orientation = self.layout["components"][name]
                if status not in PLACED:
                    self.fail(f"{name} is not placed")
                if self.reference is None:
                    continue
                if status != "FIXED":
                    self.fail(f"{name} is {status}, not FIXED")
                if name not in self.reference:
                    self.fail(f"{name} is not in the reference layout")
                    continue
                _, _, x0, y0, orientation0 = self.reference[name]
                if (x, y, orientation) != (x0, y0, orientation0):
                    self.fail(f"{name} moved from ({x0 / self.dbu:.3f}, {y0 / self.dbu:.3f}) {orientation0} "
                              f"to ({x / self.dbu:.3f}, {y / self.dbu:.3f}) {orientation}")
        if self.reference is not None:
            prefix = self.settings["prefix"]
            for name in sorted(self.reference):
                if name.startswith(prefix) and name not in self.layout["components"]:
                    self.fail(f"{name} of the reference layout is gone")

    # ties and loads
    def check_ties(self):
        limit = self.settings["fanout"]
        for cluster, members in sorted(self.clusters.items()):
            tie_nets = {tie_net(cluster, kind): members[kind] for kind in self.ties(members)}
            inputs = set()
            for kind, name in members.items():
                macro = self.macro(self.layout["components"][name][0])
                if kind in self.ties(members):
                    outputs = signal_pins(macro, "OUTPUT")
                    net = tie_net(cluster, kind)
                    if len(outputs) != 1 or self.net_of.get((name, outputs[0])) != net:
                        self.fail(f"{name}: its output is not on {net} (untied)")
                    continue
                clocks = clock_pins(macro)
                for pin in signal_pins(macro, "INPUT"):
                    if pin in clocks:
                        continue
                    inputs.add((name, pin))
                    net = self.net_of.get((name, pin))
                    if net not in tie_nets and name not in self.used:
                        self.fail(f"{name}/{pin} is on {net or 'no net'}, not on a tie net of {cluster} "
                                  f"(untied{self.unlisted})")

            for net, tie in sorted(tie_nets.items()):
                terminals = self.layout["nets"].get(net)
                if terminals is None:
                    self.fail(f"{cluster}: no tie net {net} (untied)")
                    continue
                tie_output = signal_pins(self.macro(self.layout["components"][tie][0]), "OUTPUT")
                for instance, pin in terminals:
                    if (instance, pin) in inputs or (instance == tie and [pin] == tie_output):
                        continue
                    what = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                    self.fail(f"{net} reaches {what}, which is not an input of {cluster} or its tie cell (untied)")
                fanout = len(terminals) - 1
                if limit and fanout > limit:
                    self.fail(f"{net} drives {fanout} pins, more than the tie fanout of {limit}")

    def check_outputs(self):
        for cluster, members in sorted(self.clusters.items()):
            for kind, name in sorted(members.items()):
                if kind in self.ties(members) or name in self.used:
                    continue
                for pin in signal_pins(self.macro(self.layout["components"][name][0]), "OUTPUT"):
                    loads = self.loads(name, pin)
                    if loads:
                        shown = ", ".join(f"{instance}/{load}" for instance, load in loads[:3])
                        plural = "s" if len(loads) > 1 else ""
                        self.fail(f"{name}/{pin} is on {self.net_of[(name, pin)]} with {len(loads)} other "
                                  f"pin{plural}, such as {shown} (loaded{self.unlisted})")

    def loads(self, name, pin):
        net = self.net_of.get((name, pin))
        if net is None:
            return []
        return [terminal for terminal in self.layout["nets"][net] if terminal != (name, pin)]

    # used spares of an ECO
    def check_used(self, path):
        """Every listed spare drives a load and has an input off its ties."""
        clusters = {name: (cluster, kind) for cluster, members in self.clusters.items()
                    for kind, name in members.items()}
        for name, row in sorted(self.used.items()):
            where = f"{path}:{row['line']}"
            if name not in clusters:
                self.fail(f"{where}: {name} is not a spare cell of the layout")
                continue
            cluster, kind = clusters[name]
            members = self.clusters[cluster]
            if kind in self.ties(members):
                self.fail(f"{where}: {name} is a tie cell, not a spare to use")
                continue
            master = self.layout["components"][name][0]
            if row["kind"] != kind or row["cell"] != master:
                self.fail(f"{where}: {name} is {kind} ({master}), the used list gives {row['kind']} ({row['cell']})")
            macro = self.macro(master)
            tie_nets = {tie_net(cluster, tie) for tie in self.ties(members)}
            inputs = [pin for pin in signal_pins(macro, "INPUT") if pin not in clock_pins(macro)]
            if all(self.net_of.get((name, pin)) in tie_nets for pin in inputs):
                self.fail(f"{name} is in the used list, but every input is still on a tie net of {cluster} "
                          f"(left tied)")
            outputs = signal_pins(macro, "OUTPUT")
            if not any(self.loads(name, pin) for pin in outputs):
                self.fail(f"{name} is in the used list, but its output {', '.join(outputs)} drives nothing "
                          f"(left tied)")

    # clocks
    def driver(self, net):
        if net not in self.drivers:
            self.drivers[net] = self.find_driver(net)
        return self.drivers[net]

    def find_driver(self, net):
        port = None
        for instance, pin in self.layout["nets"].get(net, []):
            if instance == "PIN":
                port = pin
                continue
            macro = self.macro(self.layout["components"][instance][0])
            if macro["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return instance, pin
        return None if port is None else ("PIN", port)

    def clock_of(self, name, pin, tie_nets):
        """The clock port behind a clock pin, or a failure text."""
        net = self.net_of.get((name, pin))
        if net is None:
            return None, f"{name}/{pin} is open"
        for _ in range(DEPTH):
            if net in tie_nets:
                return None, f"{name}/{pin} is on the tie net {net}"
            driver = self.driver(net)
            if driver is None:
                return None, f"{name}/{pin}: net {net} has no driver"
            instance, output = driver
            if instance == "PIN":
                if output not in self.settings["clocks"]:
                    return None, f"{name}/{pin} traces back to the port {output}, which is no clock"
                return output, None
            master = self.layout["components"][instance][0]
            inputs = signal_pins(self.macro(master), "INPUT")
            if len(inputs) != 1 or len(signal_pins(self.macro(master), "OUTPUT")) != 1:
                what = "the clock gate" if output == "GCLK" or master.startswith("ICG") else "the logic cell"
                return None, f"{name}/{pin} is behind {what} {instance} ({master})"
            net = self.net_of.get((instance, inputs[0]))
            if net is None:
                return None, f"{name}/{pin}: the input of {instance} is open"
        return None, f"{name}/{pin}: no clock port within {DEPTH} cells"

    def check_clocks(self):
        clocks = {}
        tie_nets = {tie_net(cluster, kind) for cluster, members in self.clusters.items() for kind in self.ties(members)}
        for cluster, members in sorted(self.clusters.items()):
            for kind, name in sorted(members.items()):
                if kind in self.ties(members):
                    continue
                for pin in clock_pins(self.macro(self.layout["components"][name][0])):
                    clock, problem = self.clock_of(name, pin, tie_nets)
                    if problem:
                        self.fail(problem)
                    clocks.setdefault(cluster, []).append(clock or "-")
        return clocks


# ----------------------------------------------------------------------------
#  Grid
# ----------------------------------------------------------------------------

def half_up(value):
    return math.floor(value + 0.5)


def grid_clusters(layout, macros, settings):
    """Cluster count of the spare stage's grid over the core. A grid row within
    the SRAM row's height holds, in place of its columns, the columns west of
    the SRAMs at no more than the pitch and one cluster in each channel between
    SRAMs that is wide enough for one."""
    dbu = layout["dbu"]
    if not layout["rows"]:
        raise Failure("the layout has no ROW statements")
    boxes = []
    for site, x, y, count, lines, step_x, step_y in layout["rows"]:
        if macros.get(site, {}).get("class") != "SITE":
            raise Failure(f"no LEF SITE {site}")
        width, height = (round(size * dbu) for size in macros[site]["size"])
        boxes.append((x, y, x + (count - 1) * step_x + width, y + (lines - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    pitch_x = (core[2] - core[0]) / settings["columns"]
    pitch_y = (core[3] - core[1]) / settings["rows"]

    # SRAMs with their halos
    halo = round(settings["halo"] * dbu)
    srams = []
    for name, (master, status, x, y, orientation) in layout["components"].items():
        if macros.get(master, {}).get("class") != "BLOCK" or x is None:
            continue
        width, height = (round(size * dbu) for size in macros[master]["size"])
        if orientation in SWAPPED:
            width, height = height, width
        srams.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if not srams:
        return settings["columns"] * settings["rows"], f"{settings['columns']} x {settings['rows']}"
    srams.sort()

    # cluster width: the tie cells, then the kinds, in two rows
    for master in [settings["tie"]] + list(settings["kinds"].values()):
        if master not in macros:
            raise Failure(f"no LEF macro {master}")
    ties, load = 1, 0
    for master in settings["kinds"].values():
        pins = sum(1 for pin in macros[master]["pins"].values()
                   if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
        if settings["fanout"] and load + pins > settings["fanout"]:
            ties, load = ties + 1, 0
        load += pins
    members = [settings["tie"]] * ties + list(settings["kinds"].values())
    widths = [round(macros[master]["size"][0] * dbu) for master in members]
    lower = (len(widths) + 1) // 2
    cluster_width = max(sum(widths[:lower]), sum(widths[lower:]))

    channels = sum(1 for left, right in zip(srams, srams[1:]) if right[0] - left[2] >= cluster_width)
    west = math.ceil((srams[0][0] - core[0]) / pitch_x)
    south, north = min(box[1] for box in srams), max(box[3] for box in srams)
    band = sum(1 for row in range(settings["rows"]) if south <= half_up(core[1] + (row + 0.5) * pitch_y) <= north)
    total = (settings["rows"] - band) * settings["columns"] + band * (west + channels)
    return total, (f"{settings['rows'] - band} rows of {settings['columns']} and {band} rows within the SRAM row "
                   f"of {west} west of it and {channels} in channels")


# ----------------------------------------------------------------------------
#  Distances
# ----------------------------------------------------------------------------

def nearest(points, targets):
    """Manhattan distance from each point to the nearest target. For the
    points of one bin, only the targets that can beat the best bound of the
    bin are measured."""
    if not points:
        return []
    x0 = min(x for x, _ in points)
    y0 = min(y for _, y in points)
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((int((x - x0) // BIN_SIZE), int((y - y0) // BIN_SIZE)), []).append(index)
    distances = [0.0] * len(points)
    for (column, row), members in bins.items():
        left, bottom = x0 + column * BIN_SIZE, y0 + row * BIN_SIZE
        right, top = left + BIN_SIZE, bottom + BIN_SIZE
        upper = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top)) for x, y in targets)
        best = None
        for x, y in targets:
            if max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top) > upper:
                continue
            measured = [abs(points[index][0] - x) + abs(points[index][1] - y) for index in members]
            best = measured if best is None else list(map(min, best, measured))
        for index, distance in zip(members, best):
            distances[index] = distance
    return distances


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def measure(arguments):
    settings = spare_settings(arguments.settings)
    resistance, capacitance = wire_rc(arguments.wire_rc)
    macros = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    reference = None
    if arguments.reference:
        reference = read_def(arguments.reference, components_only=True)["components"]
    used = read_used(arguments.used) if arguments.used else None

    spares = Spares(layout, macros, settings, reference, used)
    count = spares.group()
    result = {"stage": arguments.stage or os.path.splitext(os.path.basename(arguments.def_file))[0],
              "def": arguments.def_file, "reference": arguments.reference, "prefix": settings["prefix"],
              "clusters": len(spares.clusters), "spare_instances": count, "used_list": arguments.used,
              "used": sorted(spares.used)}
    if count == 0:
        spares.fail(f"no spare cells: no component is named {settings['prefix']}*")
        return result, spares, [], []

    expected, grid = grid_clusters(layout, macros, settings)
    result.update({"expected_clusters": expected, "grid": grid})
    spares.check_members(expected)
    spares.check_places()
    spares.check_ties()
    spares.check_outputs()
    if used is not None:
        spares.check_used(arguments.used)
    clocks = spares.check_clocks()

    # counts
    components = layout["components"]
    ties = sum(len(spares.ties(members)) for members in spares.clusters.values())
    flops = sum(1 for members in spares.clusters.values() for kind, name in members.items()
                if kind not in spares.ties(members) and clock_pins(spares.macro(components[name][0])))
    area = sum(math.prod(spares.macro(components[name][0])["size"])
               for members in spares.clusters.values() for name in members.values())
    result.update({"gates": count - flops - ties, "flops": flops, "ties": ties, "spare_area_um2": round(area, 4)})

    # cells measured, the used spares among them
    spare_names = {name for members in spares.clusters.values() for name in members.values()} - set(spares.used)
    points, names = [], []
    for name, entry in components.items():
        master, status = entry[0], entry[1]
        if name in spare_names or status not in PLACED:
            continue
        kind = spares.macro(master)["class"] or ""
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        points.append(spares.centre(entry))
        names.append(name)
    if not points:
        spares.fail("no placed standard cell to measure the distances from")

    # Distance and cost by kind. After an ECO only the free spares count, and
    # the cells beyond the budget are listed rather than failed, because a
    # metal-only change has no way to move a spare closer.
    slopes = read_liberty(arguments.liberty, sorted(set(settings["kinds"].values())))
    budget = arguments.setup_floor / 2
    judged = not arguments.unlegalized and used is None
    kinds = []
    beyond = {}
    for kind, master in settings["kinds"].items():
        placed = [members[kind] for members in spares.clusters.values()
                  if kind in members and components[members[kind]][1] in PLACED]
        targets = [spares.centre(components[name]) for name in placed if name not in spares.used]
        row = {"kind": kind, "master": master, "count": len(targets), "used": len(placed) - len(targets),
               "slope_ps_per_ff": slopes[master], "k_ps_per_um": slopes[master] * capacitance}
        if targets and points:
            distances = nearest(points, targets)
            costs = [row["k_ps_per_um"] * distance + 0.5 * resistance * capacitance * distance ** 2
                     for distance in distances]
            worst = max(distances)
            row.update({"worst_um": worst, "p95_um": percentile(distances, PERCENTILE), "cost_ps": max(costs)})
            over = sorted(((cost, distance, name) for cost, distance, name in zip(costs, distances, names)
                           if cost > budget), key=lambda item: (-item[0], item[2]))
            row["beyond_budget"] = len(over)
            if over:
                beyond[kind] = {"master": master, "cells": len(over),
                                "worst": [{"cell": name, "distance_um": round(distance, 3), "cost_ps": round(cost, 2)}
                                          for cost, distance, name in over[:WORST_LISTED]]}
            if row["cost_ps"] > budget and judged:
                spares.fail(f"{kind} ({master}): {row['cost_ps']:.1f} ps at the worst distance of {worst:.1f} um, "
                            f"over the budget of {budget:.2f} ps")
        elif points:
            row["beyond_budget"] = len(points)
            beyond[kind] = {"master": master, "cells": len(points), "worst": [], "no_free_spare": True}
        kinds.append(row)
    result.update({"cells_measured": len(points), "setup_floor_ps": arguments.setup_floor, "budget_ps": budget,
                   "budget_judged": judged, "beyond_budget": beyond,
                   "wire": {"r_kohm_per_um": resistance, "c_ff_per_um": capacitance, "source": arguments.wire_rc}})

    # clusters
    rows = []
    for cluster, members in sorted(spares.clusters.items()):
        boxes = []
        for name in members.values():
            master, status, x, y, orientation = components[name]
            if x is None:
                continue
            width, height = spares.macro(master)["size"]
            if orientation in SWAPPED:
                width, height = height, width
            boxes.append((x / spares.dbu, y / spares.dbu, x / spares.dbu + width, y / spares.dbu + height))
        tie_nets = {tie_net(cluster, kind): max(0, len(layout["nets"].get(tie_net(cluster, kind), [])) - 1)
                    for kind in spares.ties(members)}
        rows.append({
            "cluster": cluster,
            "lower_left_um": [min(box[0] for box in boxes), min(box[1] for box in boxes)] if boxes else None,
            "centre_um": [(min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2] if boxes else None,
            "cells": {kind: components[name][0] for kind, name in sorted(members.items())},
            "tie_nets": tie_nets,
            "flop_clocks": clocks.get(cluster, []),
        })
    return result, spares, kinds, rows


def report_text(result, spares, kinds, rows, budget):
    lines = [f"Spare cells of {result['def']} (stage {result['stage']})"]
    lines.append(f"Reference layout {result['reference'] or 'none, so places are not compared'}")
    lines.append("")
    if "gates" in result:
        lines.append(f"{result['clusters']} clusters, {result['expected_clusters']} by the grid of the settings "
                     f"({result['grid']})")
        lines.append(f"{result['spare_instances']} spare instances: "
                     f"{result['gates']} gates, {result['flops']} flops, {result['ties']} tie cells, "
                     f"{result['spare_area_um2']:.2f} um2")
        lines.append("")

    if result.get("used_list"):
        lines.append(f"{len(result['used'])} used spares listed in {result['used_list']}: {', '.join(result['used'])}")
        lines.append("")

    if kinds:
        wire = result["wire"]
        if result.get("used_list"):
            lines.append(f"Distance from each of {result['cells_measured']:,} placed standard cells (the used spares "
                         f"among them, no free spare, tap, filler, decap or SRAM) to the nearest free spare of each "
                         f"kind, Manhattan, centre to centre.")
        else:
            lines.append(f"Distance from each of {result['cells_measured']:,} placed standard cells (no spare, tap, "
                         f"filler, decap or SRAM) to the nearest spare of each kind, Manhattan, centre to centre.")
        lines.append(f"Wire cost at the worst distance d: k d + r c d^2 / 2, with r {wire['r_kohm_per_um']} kohm/um "
                     f"and c {wire['c_ff_per_um']} fF/um ({wire['source']}), and k the output slope times c.")
        lines.append(f"Budget: half of the setup floor of {result['setup_floor_ps']} ps, {budget:.2f} ps.")
        if result.get("used_list"):
            lines.append("The budget is not judged after an ECO: the cells beyond it are listed below.")
        elif not result["budget_judged"]:
            lines.append("The budget is not judged on this stage: before detailed placement cells overlap and "
                         "some stand on the SRAMs.")
        lines.append("")
        count = "Free" if result.get("used_list") else "Count"
        lines.append(f"{'Kind':<8} {'Master':<22} {count:>5} {'Used':>5} {'Worst':>8} {'95%':>8} {'Slope':>8} "
                     f"{'k':>7} {'Cost':>7} {'Beyond':>7}")
        lines.append(f"{'':<8} {'':<22} {'':>5} {'':>5} {'(um)':>8} {'(um)':>8} {'(ps/fF)':>8} {'(ps/um)':>7} "
                     f"{'(ps)':>7} {'(cells)':>7}")
        for row in kinds:
            if "worst_um" in row:
                measured = f"{row['worst_um']:>8.2f} {row['p95_um']:>8.2f}"
                cost = f"{row['cost_ps']:>7.2f}"
            else:
                measured, cost = f"{'-':>8} {'-':>8}", f"{'-':>7}"
            lines.append(f"{row['kind']:<8} {row['master']:<22} {row['count']:>5} {row['used']:>5} {measured} "
                         f"{row['slope_ps_per_ff']:>8.3f} {row['k_ps_per_um']:>7.3f} {cost} "
                         f"{row.get('beyond_budget', '-'):>7}")
        lines.append("")

        # cells beyond the budget
        beyond = result["beyond_budget"]
        if beyond or result.get("used_list"):
            lines.append(f"Cells beyond the budget of {budget:.2f} ps from the nearest "
                         f"{'free ' if result.get('used_list') else ''}spare of each kind"
                         f"{':' if beyond else ': none'}")
            for kind, entry in beyond.items():
                if entry.get("no_free_spare"):
                    lines.append(f"  {kind:<8} {entry['cells']:>6} cells, no free spare of the kind is left")
                    continue
                worst = ", ".join(f"{cell['cell']} {cell['distance_um']:.1f} um {cell['cost_ps']:.1f} ps"
                                  for cell in entry["worst"])
                lines.append(f"  {kind:<8} {entry['cells']:>6} cells, worst {worst}")
            lines.append("")
    return lines


def cluster_lines(rows, spares):
    lines = [f"{'Cluster':<10} {'Lower left (um)':>18} {'Centre (um)':>18} {'Cells':>5}  {'Tie nets and fanout':<48} "
             f"Flop clock"]
    for row in rows:
        lower = "{:8.3f} {:8.3f}".format(*row["lower_left_um"]) if row["lower_left_um"] else "-"
        centre = "{:8.3f} {:8.3f}".format(*row["centre_um"]) if row["centre_um"] else "-"
        ties = ", ".join(f"{net} {fanout}" for net, fanout in row["tie_nets"].items()) or "-"
        lines.append(f"{row['cluster']:<10} {lower:>18} {centre:>18} {len(row['cells']):>5}  {ties:<48} "
                     f"{', '.join(row['flop_clocks']) or '-'}")
    lines.append("")
    lines.append(f"{'Instance':<18} {'Master':<22} {'Status':<8} {'x (um)':>9} {'y (um)':>9}  Orientation")
    components = spares.layout["components"]
    for row in rows:
        for kind in row["cells"]:
            name = f"{row['cluster']}_{kind}"
            master, status, x, y, orientation = components[name]
            place = (f"{x / spares.dbu:>9.3f} {y / spares.dbu:>9.3f}" if x is not None else f"{'-':>9} {'-':>9}")
            lines.append(f"{name:<18} {master:<22} {status:<8} {place}  {orientation or '-'}")
    lines.append("")
    return lines


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Spare cell clusters of a layout: places, ties, loads, "
                                                 "clocks and distances")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="the DEF whose spare places must be kept (8_detail_place.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the spare masters")
    parser.add_argument("--wire-rc", default=os.path.join(flow_home, "platforms", "asap7", "setRC.tcl"))
    parser.add_argument("--setup-floor", type=float, required=True, help="ps")
    parser.add_argument("--stage", help="default: the DEF's name")
    parser.add_argument("--used", help="spare assignment of an ECO (TSV): exactly these spares are in use")
    parser.add_argument("--unlegalized", action="store_true",
                        help="cells overlap before detailed placement, so the costs are given but not judged")
    parser.add_argument("--report")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    for path in (arguments.report, arguments.json):
        if path and os.path.exists(path):
            os.remove(path)

    stage = arguments.stage or os.path.splitext(os.path.basename(arguments.def_file))[0]
    try:
        result, spares, kinds, rows = measure(arguments)
        failures = spares.failures
        lines = report_text(result, spares, kinds, rows, arguments.setup_floor / 2)
        details = cluster_lines(rows, spares) if rows else []
    except Failure as failure:
        result = {"stage": stage, "def": arguments.def_file, "reference": arguments.reference}
        failures, kinds, rows, lines, details = [str(failure)], [], [], [], []

    result.update({"kinds": {row["kind"]: {key: value for key, value in row.items() if key != "kind"}
                             for row in kinds},
                   "cluster_list": rows, "failures": failures, "verdict": "FAIL" if failures else "PASS"})
    verdict = (f"spare_report: FAIL {len(failures)} failure{'s' if len(failures) > 1 else ''}" if failures
               else f"spare_report: PASS {result['clusters']} clusters, {result['spare_instances']} spare instances"
               + (f", {len(result['used'])} of them used" if arguments.used else ""))
    summary = lines + [f"FAIL {text}" for text in failures] + [verdict]
    print("\n".join(summary))

    for path in (arguments.report, arguments.json):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + details + [f"FAIL {text}" for text in failures] + [verdict]) + "\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
