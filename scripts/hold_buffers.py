#!/usr/bin/env python3
# ============================================================================
#  hold_buffers.py
#  Hold buffers of a finished layout by stage and endpoint
# ============================================================================

import argparse
import math
import mmap
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FILES = [os.path.join(FLOW_HOME, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
             for flavor in ("L", "R", "SL")]

PLACED = "8_detail_place"
STAGES = ["9_cts", "10_global_route", "11_hold_eco"]
FINAL = "final"

SCAN_ONE_BRANCH = "scan hop, one branch"
SCAN_ACROSS = "scan hop, across branches"
DATA_PIN = "functional data pin"
SRAM_PIN = "SRAM pin"
OTHER = "other"
MIXED = "mixed"
CLASSES = [SCAN_ONE_BRANCH, SCAN_ACROSS, DATA_PIN, SRAM_PIN, OTHER, MIXED]

HOLD_NAME = re.compile(r"hold\d+")
SRAM_MASTERS = {"fakeregfile_128x64", "fakeregfile_64x64"}
SCAN_FLOP = "SDFH"
FLOPS = ("SDFH", "SDFL", "DFFH", "DFFL", "ASYNC_DFFH")

# Some scan inputs are taken from the inverter that gives a flop's true output,
# so the walk back to the launching flop passes inverters as well as buffers.
PASS_THROUGH = ("BUF", "HB", "INV")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The layout reader keeps the routing points of a routed net among its pins,
# so they are recognized and passed over.
COORDINATE = re.compile(r"-?\d+|\*")


class Failure(Exception):
    pass


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
#  Readers
# ----------------------------------------------------------------------------

def read_cells(paths):
    """Area in um2 and output pins of every standard cell."""
    areas = {}
    outputs = set()
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")

        master = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                if len(words) != 2:
                    raise Failure(f"{path}:{number}: cannot read MACRO statement: {line.strip()}")
                master = words[1]
                pin = None
            elif master is None:
                continue
            elif words == ["END", master]:
                master = None
            elif words[:1] == ["SIZE"]:
                match = re.fullmatch(r"SIZE (\d*\.?\d+) BY (\d*\.?\d+) ;", line.strip())
                if match is None:
                    raise Failure(f"{path}:{number}: cannot read SIZE statement: {line.strip()}")
                areas[master] = float(match.group(1)) * float(match.group(2))
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif words == ["DIRECTION", "OUTPUT", ";"] and pin is not None:
                outputs.add((master, pin))
    return areas, outputs


def read_hold_names(path):
    """Hold buffer names of a DEF's COMPONENTS section, which is read to its end only."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    declared = None
    count = 0
    names = set()
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            # section header
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            # one statement
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words[3] not in ("+", ";"):
                raise Failure(f"{path}:{number}: cannot read component statement: {statement.strip()[:80]}")
            count += 1
            if HOLD_NAME.fullmatch(words[1]):
                names.add(words[1])
            statement = ""
        else:
            raise Failure(f"{path}: no complete COMPONENTS section")

    if statement.strip():
        raise Failure(f"{path}: unterminated component statement: {statement.strip()[:80]}")
    if count != declared:
        raise Failure(f"{path}: {count} components read, {declared} declared")
    return names


def section_counts(path):
    """Declared sizes of the COMPONENTS and NETS sections of a DEF."""
    counts = {}
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as text:
        for section in ("COMPONENTS", "NETS"):
            start = text.find(b"\n" + section.encode() + b" ")
            match = None if start < 0 else re.match(rb"\n\w+ (\d+) ;", text[start:start + 40])
            if match is None:
                raise Failure(f"{path}: no {section} section header")
            counts[section] = int(match.group(1))
    return counts


def read_layout(path):
    try:
        from check_floorplan import Layout
    except Exception as error:
        raise Failure(f"cannot import the layout reader of check_floorplan.py: {type(error).__name__}: {error}")

    # The layout reader is lenient, so its result is held to the section headers.
    try:
        layout = Layout(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {type(error).__name__}: {error}")
    declared = section_counts(path)
    for section, found in (("COMPONENTS", len(layout.components)), ("NETS", len(layout.nets))):
        if found != declared[section]:
            raise Failure(f"{path}: {found} of {declared[section]} {section} statements read")
    return layout


def total_power(fields):
    """Total power of a table line, or None if the line can't be read."""
    if len(fields) != len(POWER_COLUMNS) or not fields[0] or not fields[1]:
        return None
    try:
        values = [float(field) for field in fields[2:]]
    except ValueError:
        return None
    return values[3] if all(math.isfinite(value) for value in values) else None


def read_power(path):
    """Cell and total power in W of every instance."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        watts = total_power(fields)
        if watts is None:
            raise Failure(f"{path}:{number}: cannot read line: {line[:80]}")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
#  Endpoints
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, layout, areas, outputs, holds):
        self.layout = layout
        self.areas = areas
        self.outputs = outputs
        self.holds = holds

    def master(self, instance):
        master = self.layout.components[instance][0]
        if master not in self.areas and master not in SRAM_MASTERS:
            raise Failure(f"unknown master {master} of {unescaped(instance)}")
        return master

    def terminals(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN" or instance in self.layout.components:
                found.append((instance, pin))
            elif not (COORDINATE.fullmatch(instance) and COORDINATE.fullmatch(pin)):
                raise Failure(f"net {net} names {instance}, which is not a component")
        return found

    def source(self, net):
        """The cell output that drives a net, or None for a port or macro."""
        drivers = [(instance, pin) for instance, pin in self.terminals(net)
                   if instance != "PIN" and (self.master(instance), pin) in self.outputs]
        if len(drivers) > 1:
            raise Failure(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def endpoints(self, buffer):
        """Load pins beyond a hold buffer, passing through further hold buffers."""
        found = []
        seen = {buffer}
        pending = [buffer]
        while pending:
            current = pending.pop()
            net = self.layout.net_of.get((current, "Y"))
            if net is None:
                continue
            for instance, pin in self.terminals(net):
                if (instance, pin) == (current, "Y"):
                    continue
                if instance in self.holds and pin == "A":
                    if instance not in seen:
                        seen.add(instance)
                        pending.append(instance)
                    continue
                found.append((instance, pin))
        return sorted(set(found))

    def launch(self, buffer):
        """The flop QN or input port that reaches the buffer's input through buffers and inverters."""
        net = self.layout.net_of.get((buffer, "A"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.source(net)
            if driver is None:
                ports = [(instance, pin) for instance, pin in self.terminals(net) if instance == "PIN"]
                return ports[0] if len(ports) == 1 else None
            instance, pin = driver
            master = self.master(instance)
            if pin == "QN" and master.startswith(FLOPS):
                return driver
            if pin != "Y" or not master.startswith(PASS_THROUGH):
                return None
            net = self.layout.net_of.get((instance, "A"))
        return None

    def branch(self, flop):
        # The reader's driver lookup raises KeyError on a routing point when a
        # net has no driver, which is a missing branch here.
        try:
            branch = self.layout.clock_branch(flop)
        except KeyError:
            branch = None
        if branch is None:
            raise Failure(f"no clock branch found for {unescaped(flop)}")
        return branch

    def endpoint_class(self, buffer, instance, pin):
        """Class of one endpoint, and the port that launches a scan hop from outside."""
        if instance == "PIN":
            return OTHER, None
        master = self.master(instance)
        if master in SRAM_MASTERS:
            return SRAM_PIN, None
        if master.startswith(SCAN_FLOP) and pin == "SI":
            launch = self.launch(buffer)
            if launch is None:
                raise Failure(f"{buffer} serves {unescaped(instance)}/SI but no launching flop was found")

            # The first flop of a chain is launched from its scan input port, so
            # its hop is no flop-to-flop hop and stands under other.
            if launch[0] == "PIN":
                return OTHER, launch[1]
            if self.branch(launch[0]) == self.branch(instance):
                return SCAN_ONE_BRANCH, None
            return SCAN_ACROSS, None
        if master.startswith(FLOPS) and pin == "D":
            return DATA_PIN, None
        return OTHER, None

    def pin_text(self, instance, pin, port):
        if instance == "PIN":
            return f"output port {unescaped(pin)}"
        text = f"{unescaped(instance)}/{pin} ({self.master(instance)})"
        return text if port is None else f"{text}, launched from input port {unescaped(port)}"


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def table(title, rows, values, total_row, text_of):
    heads = STAGES + ["total"]
    width = max(len(name) for name in rows + [title, "total"])
    cells = [[text_of(values[row][stage]) for stage in heads] for row in rows]
    cells.append([text_of(total_row[stage]) for stage in heads])
    widths = [max(len(heads[column]), *(len(line[column]) for line in cells)) for column in range(len(heads))]
    lines = [f"{title:<{width}}  " + "  ".join(f"{head:>{widths[column]}}" for column, head in enumerate(heads))]
    for name, line in zip(rows + ["total"], cells):
        lines.append(f"{name:<{width}}  " + "  ".join(f"{cell:>{widths[column]}}" for column, cell in enumerate(line)))
    return lines


def write_report(final_def, power_path, records, block_power, tracer):
    # sums by class and stage
    empty = {"count": 0, "area": 0.0, "power": 0.0}
    sums = {name: {stage: dict(empty) for stage in STAGES + ["total"]} for name in CLASSES}
    totals = {stage: dict(empty) for stage in STAGES + ["total"]}
    for record in records:
        for stage in (record["stage"], "total"):
            for tally in (sums[record["class"]][stage], totals[stage]):
                tally["count"] += 1
                tally["area"] += record["area"]
                tally["power"] += record["power"]

    # classes against buffers
    for stage in STAGES + ["total"]:
        counted = sum(sums[name][stage]["count"] for name in CLASSES)
        expected = len(records) if stage == "total" else sum(record["stage"] == stage for record in records)
        if counted != expected or totals[stage]["count"] != expected:
            raise Failure(f"classes of {stage} add up to {counted} buffers, not {expected}")

    # tables
    hold_power = totals["total"]["power"]
    lines = [f"Hold buffers of {final_def}", f"Power from {power_path}", ""]
    lines += [f"A buffer's stage is the first of {', '.join(stage + '.def' for stage in STAGES)} that holds it.",
              "A scan hop launched from an input port, not from a flop, is counted under other.", ""]
    for title, key, text_of in (("Count", "count", lambda value: f"{value:,}"),
                                ("Cell area (um2)", "area", lambda value: f"{value:,.3f}"),
                                ("Power (uW)", "power", lambda value: f"{value * 1e6:,.3f}")):
        values = {name: {stage: sums[name][stage][key] for stage in sums[name]} for name in CLASSES}
        lines += table(title, CLASSES, values, {stage: totals[stage][key] for stage in totals}, text_of)
        lines.append("")

    lines.append(f"Total: {totals['total']['count']:,} hold buffers, {totals['total']['area']:,.3f} um2, "
                 f"{hold_power * 1e6:,.3f} uW, {100 * hold_power / block_power:.3f}% of the block's "
                 f"{block_power * 1e3:,.2f} mW summed over the same table.")
    lines.append("The power figures are estimates. They are computed with the bench's activity, and the SRAM "
                 "views are typical only.")

    # detail lists
    for name in (MIXED, OTHER):
        listed = [record for record in records if record["class"] == name]
        lines += ["", f"{name.capitalize()} ({len(listed)})"]
        for record in listed:
            lines.append(f"  {record['name']}  {record['stage']}")
            for (instance, pin), kind, port in record["endpoints"]:
                lines.append(f"      {kind:<26}  {tracer.pin_text(instance, pin, port)}")
        if not listed:
            lines.append("  none")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def classify(arguments):
    # inputs
    paths = {stage: os.path.join(arguments.flow, stage + ".def") for stage in [PLACED] + STAGES + [FINAL]}
    for path in list(paths.values()) + LEF_FILES + [arguments.power]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    areas, outputs = read_cells(LEF_FILES)

    # cheap readers first
    placed = read_hold_names(paths[PLACED])
    stage_holds = {stage: read_hold_names(paths[stage]) for stage in STAGES}
    power = read_power(arguments.power)
    layout = read_layout(paths[FINAL])

    # power table names
    table_name = {instance: unescaped(instance) for instance in layout.components}
    if len(set(table_name.values())) != len(table_name):
        raise Failure(f"two components of {paths[FINAL]} share one name without escapes")
    holds = sorted((name for name in layout.components if HOLD_NAME.fullmatch(name)), key=lambda name: int(name[4:]))
    if not holds:
        raise Failure(f"no hold buffers in {paths[FINAL]}")
    tracer = Tracer(layout, areas, outputs, set(holds))

    records = []
    for buffer in holds:
        # stage
        if buffer in placed:
            raise Failure(f"{buffer} is already in {PLACED}.def")
        stage = next((stage for stage in STAGES if buffer in stage_holds[stage]), None)
        if stage is None:
            raise Failure(f"{buffer} is in none of {', '.join(stage + '.def' for stage in STAGES)}")

        # area and power
        master = tracer.master(buffer)
        if master not in areas:
            raise Failure(f"hold buffer {buffer} is an SRAM macro")
        if table_name[buffer] not in power:
            raise Failure(f"hold buffer {buffer} is not in the power table {arguments.power}")
        cell, watts = power[table_name[buffer]]
        if cell != master:
            raise Failure(f"the power table gives {cell} for {buffer}, the layout {master}")

        # endpoint classes
        endpoints = tracer.endpoints(buffer)
        if not endpoints:
            raise Failure(f"{buffer} reaches no endpoint")
        kinds = [((instance, pin), *tracer.endpoint_class(buffer, instance, pin)) for instance, pin in endpoints]
        classes = {kind for _, kind, _ in kinds}
        records.append({"name": buffer, "stage": stage, "class": classes.pop() if len(classes) == 1 else MIXED,
                        "area": areas[master], "power": watts, "endpoints": kinds})

    # whole layout in the table
    components = set(table_name.values())
    missing = sorted(components - power.keys())
    extra = sorted(power.keys() - components)
    if missing:
        raise Failure(f"{len(missing)} instances of the layout are not in the power table, such as {missing[0]}")
    if extra:
        raise Failure(f"{len(extra)} instances of the power table are not in the layout, such as {extra[0]}")
    differing = sorted(name for instance, name in table_name.items()
                       if power[name][0] != layout.components[instance][0])
    if differing:
        raise Failure(f"{len(differing)} instances have another cell in the power table, such as {differing[0]}")
    block_power = sum(watts for _, watts in power.values())
    if block_power <= 0:
        raise Failure(f"block power of {block_power} W in {arguments.power}")

    return write_report(paths[FINAL], arguments.power, records, block_power, tracer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    try:
        text = classify(arguments)
    except Failure as failure:
        print(f"hold_buffers: FAIL {failure}")
        return 1
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
