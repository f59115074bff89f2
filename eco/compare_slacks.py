#!/usr/bin/env python3
# ============================================================================
#  compare_slacks.py
#  Endpoint slacks before and after the ECO
# ============================================================================

import argparse
import math
import sys
from collections import deque

from netlist import Failure, Library, Netlist


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise Failure(f"{path}:{number}: unread line")
        try:
            slacks[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise Failure(f"{path}:{number}: unread slack")
    if not slacks:
        raise Failure(f"{path} holds no endpoint")
    return slacks


# Endpoints in the fan-out of the rerouted nets, through gates alone
def touched_endpoints(netlist, nets):
    found, seen, queue = set(), set(), deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                found.add(pin)
                continue
            master, pins = netlist.cells[name]
            if netlist.is_source(name):
                found.add(f"{name}/{pin}")
                continue
            for output, other in pins.items():
                if netlist.library.is_output(master, output):
                    queue.append(other)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="ps, losses listed above it")
    arguments = parser.parse_args()

    try:
        before, after = read_slacks(arguments.before), read_slacks(arguments.after)
        if set(before) != set(after):
            raise Failure(f"the endpoints differ: {sorted(set(before) ^ set(after))[:5]}")
        netlist = Netlist(arguments.netlist, Library(arguments.lib))
        nets = [line.strip() for line in open(arguments.nets) if line.strip()]
        missing = [net for net in nets if net not in netlist.driver and net not in netlist.loads]
        if not nets or missing:
            raise Failure(f"rerouted nets not in the netlist: {missing[:5]}")
        touched = touched_endpoints(netlist, nets)
        unknown = touched - set(before)
        touched &= set(before)
    except (OSError, Failure) as failure:
        print(f"compare_slacks: {failure}", file=sys.stderr)
        return 1

    lines = [f"Endpoints {len(before)}, in the fan-out of the {len(nets)} rerouted nets {len(touched)}"
             f" ({len(unknown)} more are scan or clock pins not timed as data)"]
    for index, kind in ((0, "setup"), (1, "hold")):
        timed = [name for name in before
                 if math.isfinite(before[name][index]) and math.isfinite(after[name][index])]
        near = [name for name in timed if name in touched]
        away = [name for name in timed if name not in touched]
        lines.append(f"{kind:5s} endpoints with a {kind} check: {len(timed)} ({len(near)} near the patch)")
        worst_before = min(before[name][index] for name in near)
        worst_after = min(after[name][index] for name in near)
        lines.append(f"{kind:5s} near the patch: worst {worst_before:8.2f} ps before, {worst_after:8.2f} ps after")
        shifts = sorted(((after[name][index] - before[name][index], name) for name in away))
        worst_shift = shifts[0]
        lines.append(f"{kind:5s} away from it: largest loss {-worst_shift[0]:6.2f} ps at {worst_shift[1]}, "
                     f"worst {min(before[name][index] for name in away):8.2f} ps before, "
                     f"{min(after[name][index] for name in away):8.2f} ps after")
        losses = sorted((shift, name) for shift, name in
                        (((after[name][index] - before[name][index]), name) for name in timed)
                        if shift < -arguments.limit)
        lines.append(f"{kind:5s} endpoints that lost more than {arguments.limit} ps: {len(losses)}")
        lines += [f"  {name:60s} {before[name][index]:8.2f} -> {after[name][index]:8.2f} ps"
                  f"{'  (near the patch)' if name in touched else ''}" for _, name in losses]
        fresh = sorted(name for name in before
                       if not math.isfinite(before[name][index]) and math.isfinite(after[name][index]))
        lines.append(f"{kind:5s} endpoints timed only after the patch: {len(fresh)}")
        lines += [f"  {name:60s} {'-':>8} -> {after[name][index]:8.2f} ps" for name in fresh]
        lines.append(f"{kind:5s} endpoints near the patch, before and after:")
        lines += [f"  {name:60s} {before[name][index]:8.2f} -> {after[name][index]:8.2f} ps"
                  for name in sorted(near, key=lambda name: after[name][index])]
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
