#!/usr/bin/env python3
# ============================================================================
#  compare_ports.py
#  Port slack of the views against the final layout
# ============================================================================

import argparse
import os
import sys

GROUPS = [("vertex", "vtx_"), ("index", "idx_"), ("setup", "tri_"), ("AHB", "h")]
CHECKS = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]


# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------

def number(text):
    return float("inf") if text.lower() == "inf" else float(text)


def read_rows(path, columns):
    """Rows of a port report as {port: {column: value}}."""
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) != len(columns) or words[1] not in ("input", "output"):
            continue
        row = dict(zip(columns, words))
        for key in columns[2:]:
            if key != "clock":
                row[key] = number(row[key])
        rows[row["port"]] = row
    if not rows:
        raise ValueError(f"{path} holds no port")
    return rows


def signoff_slacks(path):
    """Worst path of each endpoint in the sign-off timing, as
    {(side, kind): [(slack in ps, endpoint, startpoint)]}."""
    slacks = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or len(words) < 7:
            continue
        slacks.setdefault((words[1], words[2]), []).append((1000 * float(words[4]), words[5], words[6]))
    if not slacks:
        raise ValueError(f"{path} lists no slack")
    return slacks


def signoff_port(slacks, port, direction, check):
    """A port's worst slack in the sign-off timing. It lists one path for
    each endpoint, so an input whose worst path ends where another start is
    worse is seen through its next endpoint, or not at all."""
    side = "max" if check == "setup" else "min"
    if direction == "output":
        found = [slack for slack, end, _ in slacks.get((side, "output " + check), []) if end == port]
    else:
        found = [slack for slack, _, start in slacks.get((side, check), []) if start == port]
    return min(found) if found else None


def regfile_rows(path):
    """Rows of the register file report: number, operand, slacks, start."""
    rows = []
    for line in open(path):
        words = line.split()
        if len(words) == 11 and words[0].isdigit():
            rows.append((words[0], " ".join(words[1:4]), [float(value) for value in words[4:10]], words[10]))
        elif len(words) == 9 and words[0].isdigit():
            rows.append((words[0], words[1], [float(value) for value in words[2:8]], words[8]))
    if len(rows) != 7:
        raise ValueError(f"{path} holds {len(rows)} read ports, not 7")
    return rows


def operand_prefix(operand):
    if operand == "reciprocal":
        return "u_exec.recip_operand["
    _, lane, name = operand.split()
    return f"u_exec.g_lane[{lane}].operand_{name}["


BLOCK = ["port", "direction", "setup", "at_setup", "drive_setup", "hold", "at_hold", "drive_hold"]
VIEWS = ["port", "direction", "clock", "setup", "at_setup", "hold", "at_hold", "setup_underated", "hold_underated"]


# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------

def parts(block, undriven, views, check):
    """Block slack less views slack, split into the share of the clock pins'
    driving cell, the budget's reference time at the pin, the input's
    driving cell, and the rest, which lies inside the block or its model."""
    difference = block[check] - views[check]
    clock_drive = block[check] - undriven[check]
    sign = 1 if check == "hold" else -1
    if block["direction"] == "output":
        sign = -sign
    reference = sign * (undriven["at_" + check] - views["at_" + check])
    drive = 0.0
    if block["direction"] == "input":
        drive = (1 if check == "hold" else -1) * undriven["drive_" + check]
    return difference, clock_drive, reference, drive, difference - clock_drive - reference - drive


def group_of(port):
    for name, prefix in GROUPS:
        if port.startswith(prefix):
            return name
    return None


def chosen_ports(block):
    """In each group and direction, the port with the least setup slack."""
    chosen = []
    for name, _ in GROUPS:
        for direction in ("input", "output"):
            members = [row for port, row in block.items()
                       if group_of(port) == name and row["direction"] == direction and row["setup"] != float("inf")]
            if members:
                chosen.append(min(members, key=lambda row: (row["setup"], row["port"]))["port"])
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Port slack of the views against the final layout")
    parser.add_argument("--dir", default="build/views_check")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="build/signoff/full/timing/func")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        block = {corner: read_rows(os.path.join(options.dir, f"block_ports_{corner}.rpt"), BLOCK)
                 for corner in ("SS", "FF")}
        undriven = {corner: read_rows(os.path.join(options.dir, f"block_ports_{corner}_undriven.rpt"), BLOCK)
                    for corner in ("SS", "FF")}
        views = {corner: read_rows(os.path.join(options.dir, f"wrapper_ports_{corner}.rpt"), VIEWS)
                 for corner in ("SS", "FF")}
    except (OSError, ValueError) as error:
        print(f"FAIL  views check: {error}")
        return 1

    signoff = {}
    for corner in ("SS", "FF"):
        path = os.path.join(options.signoff, corner, "sta.tsv")
        if os.path.exists(path):
            signoff[corner] = signoff_slacks(path)
    if len(signoff) < 2:
        note = f"No sign-off timing in {options.signoff}, so its column is empty."
    else:
        note = f"Sign-off figures from {options.signoff}."

    lines = ["Port slack of the views in the registered wrapper against the final layout (ps)",
             "Difference = layout less views = clock pin driver + reference + input driver + inside",
             note, ""]
    lines.append(f"{'Port':<14}  {'Dir':<6}  {'Check':<5}  {'Corner':<6}  {'Sign-off':>8}  {'Layout':>8}  "
                 f"{'Views':>8}  {'Diff.':>7}  {'Clock':>7}  {'Ref.':>7}  {'Input':>7}  {'Inside':>7}")
    missing = []
    for port in chosen_ports(block["SS"]):
        for check, corner in CHECKS:
            if any(port not in rows[corner] for rows in (block, undriven, views)):
                missing.append(f"{port} at {corner}")
                continue
            layout_row, views_row = block[corner][port], views[corner][port]
            values = parts(layout_row, undriven[corner][port], views_row, check)
            reference = None
            if corner in signoff:
                reference = signoff_port(signoff[corner], port, layout_row["direction"], check)
            reference = "-" if reference is None else f"{reference:.1f}"
            lines.append(f"{port:<14}  {layout_row['direction']:<6}  {check:<5}  {corner:<6}  {reference:>8}  "
                         f"{layout_row[check]:>8.1f}  {views_row[check]:>8.1f}  "
                         + "  ".join(f"{value:>7.1f}" for value in values))

    # rst_n is bounded by a maximum delay from the pin, which the model leaves out.
    lines += ["", "Over every registered port but rst_n: the largest inside part and the mean",
              f"{'Check':<5}  {'Corner':<6}  {'Ports':>5}  {'Largest':>8}  {'At':<14}  {'Mean':>7}"]
    for check, corner in CHECKS:
        insides = []
        for port, views_row in views[corner].items():
            layout_row = block[corner].get(port)
            undriven_row = undriven[corner].get(port)
            if port == "rst_n" or layout_row is None or undriven_row is None:
                continue
            if float("inf") in (abs(views_row[check]), abs(layout_row[check]), abs(undriven_row[check])):
                continue
            insides.append((parts(layout_row, undriven_row, views_row, check)[4], port))
        if not insides:
            missing.append(f"any port for {check} at {corner}")
            continue
        largest = max(insides, key=lambda item: abs(item[0]))
        mean = sum(value for value, _ in insides) / len(insides)
        lines.append(f"{check:<5}  {corner:<6}  {len(insides):>5}  {largest[0]:>8.1f}  {largest[1]:<14}  {mean:>7.1f}")

    lines += ["", "Register file read ports at SS: the flow's worst setup slack (ps) and the sign-off's",
              "worst among the same operand registers, whose list keeps one path for each endpoint",
              f"{'Port':<4}  {'Operand':<10}  {'Flow':>7}  {'Array':>7}  {'Lane 0':>7}  {'Lane 1':>7}  "
              f"{'Sign-off':>8}  Sign-off worst path start"]
    try:
        regfile = regfile_rows(os.path.join(options.views, "regfile_read_ports.rpt"))
    except (OSError, ValueError) as error:
        regfile = []
        missing.append(f"the register file ({error})")
    for number, operand, slacks, start in regfile:
        worst = None
        if "SS" in signoff:
            prefix = operand_prefix(operand)
            found = [row for row in signoff["SS"].get(("max", "setup"), [])
                     if row[1].startswith(prefix) and row[1].endswith("/D")]
            worst = min(found) if found else None
        signoff_text = f"{worst[0]:>8.1f}  {worst[2]}" if worst else f"{'-':>8}"
        lines.append(f"{number:<4}  {operand:<10}  {slacks[0]:>7.1f}  {slacks[1]:>7.1f}  {slacks[2]:>7.1f}  "
                     f"{slacks[3]:>7.1f}  {signoff_text}")

    if missing:
        lines.append(f"FAIL  views check: no figure for {', '.join(missing)}")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
