#!/usr/bin/env python3
# ============================================================================
#  scan_hops.py
#  Length of the scan hops of a placed layout
# ============================================================================

import argparse
import os
import re
import sys

from stage_hold import Failure, next_scan_input, read_placed

LONG_HOP = 20.0


def placed_flops(path):
    """Origin of every placed instance, and the box of the execution core's region."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    region = re.search(r"^\s*- u_exec \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if region is None:
        raise Failure("no region u_exec in %s" % path)
    return places, [int(value) / units for value in region.groups()]


def report(options):
    if not os.path.isfile(options.def_file):
        raise Failure("missing file %s" % options.def_file)
    masters, nets, net_of = read_placed(options.def_file)
    places, region = placed_flops(options.def_file)
    scan_ins = sorted(pin for instance, pin in net_of if instance == "PIN" and pin.startswith("scan_in["))
    if not scan_ins:
        raise Failure("no scan_in pins in %s" % options.def_file)

    lines = ["Scan hops of %s, Manhattan distance between the origins of consecutive flops (um)"
             % options.def_file, ""]
    lines.append("%-12s %6s %10s %14s %12s" % ("Chain", "Hops", "Length", "Core rows", "Over 20 um"))
    totals = [0, 0.0, 0.0, 0]
    for scan_in in scan_ins:
        flop = next_scan_input(net_of.get(("PIN", scan_in)), masters, nets, net_of)
        hops = [0, 0.0, 0.0, 0]
        while flop is not None:
            following = next_scan_input(net_of.get((flop, "QN")), masters, nets, net_of)
            if following is None:
                break
            if flop not in places or following not in places:
                raise Failure("%s or %s is not placed" % (flop, following))
            (x0, y0), (x1, y1) = places[flop], places[following]
            length = abs(x1 - x0) + abs(y1 - y0)
            hops[0] += 1
            hops[1] += length
            if max(y0, y1) < region[3]:
                hops[2] += length
            if length > LONG_HOP:
                hops[3] += 1
            flop = following
        if hops[0] == 0:
            raise Failure("chain of %s has no hop" % scan_in)
        lines.append("%-12s %6d %10.0f %14.0f %12d" % (scan_in, *hops))
        totals = [total + value for total, value in zip(totals, hops)]
    lines.append("%-12s %6d %10.0f %14.0f %12d" % ("All", *totals))
    lines.append("")
    lines.append("Core rows: hops with both flops below y = %.2f um, the top of region u_exec" % region[3])

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Length of every scan hop of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        text = report(options)
    except (Failure, OSError, ValueError, AttributeError) as failure:
        print("scan_hops: FAIL %s" % failure)
        return 1
    sys.stdout.write(text)
    print("scan_hops: report in %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
