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

    lines = ["Port slack of the views in the registered wrapper against the final layout (ps)",
             "Difference = layout less views = clock pin driver + reference + input driver + inside", ""]
    lines.append(f"{'Port':<14}  {'Dir':<6}  {'Check':<5}  {'Corner':<6}  {'Layout':>8}  {'Views':>8}  "
                 f"{'Diff.':>7}  {'Clock':>7}  {'Ref.':>7}  {'Input':>7}  {'Inside':>7}")
    missing = []
    for port in chosen_ports(block["SS"]):
        for check, corner in CHECKS:
            if any(port not in rows[corner] for rows in (block, undriven, views)):
                missing.append(f"{port} at {corner}")
                continue
            layout_row, views_row = block[corner][port], views[corner][port]
            values = parts(layout_row, undriven[corner][port], views_row, check)
            lines.append(f"{port:<14}  {layout_row['direction']:<6}  {check:<5}  {corner:<6}  "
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
