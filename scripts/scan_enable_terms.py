#!/usr/bin/env python3
# ============================================================================
#  scan_enable_terms.py
#  Terms of the worst scan_en hold path
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = ["SS", "FF"]
PORT = "scan_en"
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:[v^]\s+)?(\S.*)$")


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    with open(path) as handle:
        return handle.read()


def path_terms(path):
    """Launch, port net, arrival, capture clock, hold time and slack of a
    full_clock_expanded hold report."""
    text = read_text(path)
    endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
    if endpoint is None or not re.search(r"^Startpoint: %s " % PORT, text, re.M):
        raise Failure("%s holds no path from %s" % (path, PORT))
    endpoint = endpoint.group(1)
    terms = {"endpoint": endpoint, "gates": []}
    capture = False
    for line in text.splitlines():
        match = ROW.match(line)
        if match is None:
            continue
        numbers = [float(word) for word in match.group(1).split()]
        description = match.group(2).strip()
        if description == "input external delay":
            terms["launch"] = numbers[-1] - numbers[-2]
        elif description == "%s (in)" % PORT:
            terms["port_cap"] = numbers[1]
            terms["port_delay"] = numbers[-2]
        elif description == "data arrival time" and "arrival" not in terms:
            terms["arrival"] = numbers[-1]
            capture = True
        elif capture and description.startswith(endpoint + "/CLK "):
            terms["capture"] = numbers[-1]
        elif capture and "/GCLK (ICG" in description:
            terms["gates"].append(description.split("/GCLK")[0])
        elif description == "clock uncertainty":
            terms["uncertainty"] = numbers[-2]
        elif description == "library hold time":
            terms["hold"] = numbers[-2]
        elif description.startswith("slack ("):
            terms["slack"] = numbers[-1]
    missing = [key for key in ("launch", "port_cap", "arrival", "capture", "uncertainty", "hold", "slack")
               if key not in terms]
    if missing:
        raise Failure("%s: no %s read" % (path, ", ".join(missing)))
    required = terms["capture"] + terms["uncertainty"] + terms["hold"]
    if abs(required - terms["arrival"] + terms["slack"]) > 0.05:
        raise Failure("%s: the terms do not add up to the slack" % path)
    return terms


def session(path):
    """Endpoints, pin and port net loads written by scan_enable_hold.tcl."""
    found = {"endpoints": [], "loads": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "endpoint" and len(words) == 3:
            found["endpoints"].append((float(words[1]), words[2]))
        elif words[0] == "load" and len(words) == 7:
            found["loads"].append((words[1].replace("\\", ""), words[2], words[3], float(words[6])))
        elif words[0] == "pin" and len(words) == 5:
            found["pin"] = (float(words[2]), float(words[3]), words[4])
        elif words[0] in ("corner", "reference", "net"):
            found[words[0]] = words[1]
        else:
            raise Failure("%s, line %d not read: %s" % (path, number, line[:80]))
    if not found["endpoints"]:
        raise Failure("%s holds no enable endpoint" % path)
    if "pin" not in found or not found["loads"]:
        raise Failure("%s holds no pin or port net load" % path)
    found["endpoints"].sort()
    return found


def wire_length(def_path, net):
    """Routed length in um of one net of a DEF, by layer."""
    text = read_text(def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if units is None or nets is None:
        raise Failure("%s has no units or nets" % def_path)
    statement = re.search(r"^\s*- %s\s(.*?);" % re.escape(net), nets.group(1), re.M | re.S)
    if statement is None:
        raise Failure("no net %s in %s" % (net, def_path))
    lengths = {}
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement.group(1))[1:]:
        words = part.split()
        layer = words[0]
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0]):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            lengths[layer] = lengths.get(layer, 0.0) + step / float(units.group(1))
            previous = point
    if not lengths:
        raise Failure("net %s has no routed wire in %s" % (net, def_path))
    return lengths


def report(options):
    lines = ["Worst %s hold path, mode shift, case analysis lifted, %s" % (PORT, options.flow), ""]
    lengths = wire_length(os.path.join(options.flow, "final.def"), PORT)
    results = {}
    for corner in CORNERS:
        prefix = os.path.join(options.sessions, corner)
        results[corner] = (path_terms(prefix + ".path.rpt"), session(prefix + ".txt"))

    terms = [
        ("Launch: reference pin, input delay 0", "launch"),
        ("Port net delay", "port_delay"),
        ("Port net, wire and pin load (fF)", "port_cap"),
        ("Data arrival at SE", "arrival"),
        ("Capture clock at the flop", "capture"),
        ("Clock uncertainty", "uncertainty"),
        ("Library hold time", "hold"),
        ("Slack", "slack"),
    ]
    lines.append("%-40s %10s %10s" % ("Term", *CORNERS))
    for title, key in terms:
        lines.append("%-40s %10.2f %10.2f" % (title, *(results[corner][0][key] for corner in CORNERS)))
    lines.append("")

    for corner in CORNERS:
        path, found = results[corner]
        endpoints = found["endpoints"]
        lines.append("%s: endpoint %s, reference %s" % (corner, path["endpoint"], found["reference"]))
        lines.append("%s: capture clock through %s" % (corner, ", ".join(path["gates"]) or "no clock gate"))
        lines.append("%s: %d enables timed, %d below 0 ps, next worst %+.1f ps at %s"
                     % (corner, len(endpoints), sum(slack < 0 for slack, _ in endpoints),
                        endpoints[1][0], endpoints[1][1]) if len(endpoints) > 1 else
                     "%s: one enable timed" % corner)
    lines.append("")

    found = results["SS"][1]
    x, y, layer = found["pin"]
    lines.append("Pin %s at x = %.3f um, y = %.3f um on %s" % (PORT, x, y, layer))
    lines.append("Port net %s: %.2f um of wire (%s)" % (found["net"], sum(lengths.values()),
                 ", ".join("%s %.2f" % item for item in sorted(lengths.items()))))
    for instance, master, pin, distance in found["loads"]:
        lines.append("  load %s/%s (%s), %.2f um from the pin" % (instance, pin, master, distance))

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Terms of the worst scan_en hold path at SS and FF")
    parser.add_argument("--flow", required=True, help="flow folder with final.def")
    parser.add_argument("--sessions", required=True, help="folder of the SS and FF session outputs")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        text = report(options)
    except (Failure, OSError, ValueError, IndexError) as failure:
        print("scan_enable_terms: FAIL %s" % failure)
        return 1
    sys.stdout.write(text)
    print("scan_enable_terms: report in %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
