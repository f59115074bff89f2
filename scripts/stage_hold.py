#!/usr/bin/env python3
# ============================================================================
#  stage_hold.py
#  Scan hop and data pin hold slack by stage
# ============================================================================

import argparse
import collections
import os
import re
import sys

STAGES = ["9_cts", "10_global_route", "11_detail_route", "11_hold_eco"]
STAGE_TITLES = ["Tree", "Global route", "Routed", "Routed, after repair"]
PLACED = "8_detail_place.def"

ACROSS = "SI across branches"
ONE_BRANCH = "SI in one branch"
DATA = "D"
FIRST = "SI after scan_in"
CLASSES = [ACROSS, ONE_BRANCH, DATA]

MARGIN = 12.0
NEAR = 30.0


class Failure(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    return path


# ----------------------------------------------------------------------------
#  Placed layout
# ----------------------------------------------------------------------------

def read_placed(path):
    """Masters, and the nets with their pins, of a placed DEF."""
    text = open(existing(path)).read()
    masters = {}
    nets = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
        if match is None:
            raise Failure("no %s section in %s" % (section, path))
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                masters[name] = words[2]
            else:
                nets[name] = [(instance.replace("\\", ""), pin)
                              for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    return masters, nets, net_of


def clock_branch(flop, masters, nets, net_of):
    """The clock gate nearest a flop's clock pin, or the clock port."""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for instance, pin in nets[net]:
            if instance == "PIN":
                return pin
            if pin in ("Y", "GCLK"):
                driver = (instance, pin)
        if driver is None:
            return None
        if driver[1] == "GCLK":
            return driver[0]
        net = net_of.get((driver[0], "A"))
    return None


def next_scan_input(net, masters, nets, net_of):
    """The flop whose SI a net reaches, directly or through buffers."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN"]
        for instance, pin in loads:
            if pin == "SI":
                return instance
        for instance, pin in loads:
            if pin == "A" and masters[instance].startswith(("BUF", "HB")):
                queue.append(net_of.get((instance, "Y")))
    return None


def scan_classes(path):
    """The class of every scan input, from the chains of the placed DEF."""
    masters, nets, net_of = read_placed(path)
    scan_ins = sorted(pin for instance, pin in net_of if instance == "PIN" and pin.startswith("scan_in["))
    if not scan_ins:
        raise Failure("no scan_in pins in %s" % path)
    classes = {}
    for scan_in in scan_ins:
        net = net_of[("PIN", scan_in)]
        previous = None
        while True:
            flop = next_scan_input(net, masters, nets, net_of)
            if flop is None:
                break
            if flop in classes:
                raise Failure("chain of %s reaches %s twice" % (scan_in, flop))
            if previous is None:
                classes[flop] = FIRST
            elif clock_branch(previous, masters, nets, net_of) == clock_branch(flop, masters, nets, net_of):
                classes[flop] = ONE_BRANCH
            else:
                classes[flop] = ACROSS
            previous = flop
            net = net_of.get((flop, "QN"))
    flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    if len(classes) != len(flops):
        raise Failure("the chains of %s hold %d of %d scan flops" % (path, len(classes), len(flops)))
    return classes


# ----------------------------------------------------------------------------
#  Stage slacks
# ----------------------------------------------------------------------------

def read_slacks(path):
    slacks = {}
    header = {}
    untimed = 0
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "pin":
                slacks[words[1]] = float(words[2])
            elif len(words) == 2 and words[0] == "untimed":
                untimed += 1
            elif len(words) == 4 and words[:2] == ["block", "hold"]:
                header[words[2]] = float(words[3])
            elif words[:1] == ["reference"] and len(words) == 3:
                header["reference"] = words[2]
            elif words[:1] == ["stage"]:
                header["model"] = line.split(" model ", 1)[-1].strip()
            else:
                raise Failure("%s, line %d not read: %s" % (path, number, line.strip()[:80]))
    for key in ("fast", "slow", "reference", "model"):
        if key not in header:
            raise Failure("%s has no %s line" % (path, key))
    if not slacks:
        raise Failure("%s holds no slack" % path)
    return slacks, header, untimed


def flow_hold(path):
    """The fast corner's hold WNS from the flow's own stage report."""
    with open(existing(path)) as handle:
        for line in handle:
            match = re.match(r"fast\s+setup WNS\s+\S+ ps\s+TNS\s+\S+ ps\s+hold WNS\s+(\S+) ps", line)
            if match:
                return float(match.group(1))
    raise Failure("no fast hold WNS in %s" % path)


def endpoint_class(pin, classes):
    instance, name = pin.rsplit("/", 1)
    if name == "D":
        return DATA
    if instance not in classes:
        raise Failure("scan input %s is in no chain of the placed layout" % pin)
    return classes[instance]


def quantile(values, fraction):
    return values[int(fraction * (len(values) - 1))]


def signed(value):
    return "0.0" if round(value, 1) == 0 else "%+.1f" % value


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def report(options):
    classes = scan_classes(os.path.join(options.flow, PLACED))
    stages = {}
    for stage in STAGES:
        stages[stage] = read_slacks(os.path.join(options.slacks, stage + ".txt"))

    lines = ["Hold slack at FF by stage, %s" % options.flow, ""]
    lines.append("%-16s %-28s %-44s %9s %9s %s" % ("Stage", "Wire model", "Port budget reference", "Session",
                                                  "Flow", "Untimed"))
    for stage in STAGES:
        slacks, header, untimed = stages[stage]
        flow = flow_hold(os.path.join(options.flow, "reports", stage + ".rpt"))
        model = header["model"].split(" (")[0]
        lines.append("%-16s %-28s %-44s %+9.1f %+9.1f %d" % (stage, model, header["reference"], header["fast"],
                                                           flow, untimed))
    lines.append("")

    lines.append("Endpoints below %.0f ps, and the worst slack (ps)" % MARGIN)
    lines.append("%-20s" % "Endpoints" + "".join("%24s" % title for title in STAGE_TITLES))
    for name in CLASSES + [FIRST]:
        cells = []
        for stage in STAGES:
            values = [value for pin, value in stages[stage][0].items() if endpoint_class(pin, classes) == name]
            if not values:
                raise Failure("no timed endpoint of class %s at %s" % (name, stage))
            cells.append("%d, %s" % (sum(value < MARGIN for value in values), signed(min(values))))
        lines.append("%-20s" % name + "".join("%24s" % cell for cell in cells))
    lines.append("")

    routed, _, _ = stages["11_detail_route"]
    routes, _, _ = stages["10_global_route"]
    lines.append("Routed less global route (ps), endpoints below %.0f ps at global route" % NEAR)
    lines.append("%-20s %7s %7s %7s %7s %7s %7s" % ("Endpoints", "Count", "Worst", "5%", "Median", "95%", "Best"))
    for name in CLASSES:
        changes = sorted(routed[pin] - value for pin, value in routes.items()
                         if value < NEAR and pin in routed and endpoint_class(pin, classes) == name)
        if not changes:
            raise Failure("no endpoint of class %s below %.0f ps at global route" % (name, NEAR))
        figures = [signed(quantile(changes, fraction)) for fraction in (0, 0.05, 0.5, 0.95, 1)]
        lines.append("%-20s %7d %7s %7s %7s %7s %7s" % (name, len(changes), *figures))

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Hold slack of scan hops and data pins by stage")
    parser.add_argument("--flow", required=True, help="flow folder with the placed DEF and the stage reports")
    parser.add_argument("--slacks", required=True, help="folder of the stage sessions' slack files")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        text = report(options)
    except (Failure, OSError, ValueError) as failure:
        print("stage_hold: FAIL %s" % failure)
        return 1
    sys.stdout.write(text)
    print("stage_hold: report in %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
