#!/usr/bin/env python3
# ============================================================================
#  unit_cells.py
#  Cells, registers and area of each unit
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "endmodule"}
TOP_LEVEL = "(top level)"


def fail(message):
    print("unit_cells: FAIL %s" % message)
    sys.exit(1)


def statements(text):
    """Token lists, one a statement, of a flat structural netlist."""
    position = 0
    current = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail("cannot parse line %d: %s" % (line, text[position:].split("\n")[0][:60]))
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            yield [token]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        fail("netlist ends inside a statement")


def instances(path):
    """(master, instance name, pin names) of every cell of a flat netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    modules = 0
    found = []
    for tokens in statements(text):
        head = tokens[0]
        if head == "module":
            modules += 1
        elif head in DECLARATIONS:
            continue
        elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-2] == ")":
            pins = {tokens[i + 1] for i, token in enumerate(tokens[:-1]) if token == "."}
            found.append((head, tokens[1].lstrip("\\"), pins))
        else:
            fail("unexpected statement: %s" % " ".join(tokens)[:80])
    if modules != 1:
        fail("%s holds %d modules, expected one flat module" % (path, modules))
    return found


def macro_sizes(paths):
    """Width times height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read %s: %s" % (path, error))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def unit_of(name, split_units):
    """The listed unit, or else the first instance, that holds a cell."""
    for unit in sorted(split_units, key=len, reverse=True):
        if name.startswith(unit + "."):
            return unit
    if "." in name:
        return name.split(".")[0]
    return TOP_LEVEL


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area of each unit of a flat netlist")
    parser.add_argument("netlist", nargs="?", default="build/synth/pevensey_clip.v")
    parser.add_argument("--unit", action="append", default=[],
                        help="an instance below a unit, counted apart from it")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give each cell's area")
    parser.add_argument("--design", default="design.json", help="names the SRAM macros")
    parser.add_argument("--report", help="also write the table to this file")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            macros = json.load(handle)["macros"] or []
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the macro list from %s: %s" % (options.design, error))

    sizes = macro_sizes(options.lef)
    cells = instances(options.netlist)
    if not cells:
        fail("no cells in %s" % options.netlist)

    # Counts by unit
    columns = ("cells", "registers", "srams", "cell_area", "sram_area")
    totals = {unit: dict.fromkeys(columns, 0) for unit in options.unit}
    for master, name, pins in cells:
        unit = unit_of(name, options.unit)
        counts = totals.setdefault(unit, dict.fromkeys(columns, 0))
        if options.lef and master not in sizes:
            fail("cell %s of %s has no size in the LEF files" % (master, name))
        area = sizes.get(master, 0.0)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            counts["srams"] += 1
            counts["sram_area"] += area
            continue
        counts["cells"] += 1
        counts["cell_area"] += area
        # A register is a cell with a data input and a clock, which leaves out
        # the clock gates.
        if "D" in pins and "CLK" in pins:
            counts["registers"] += 1

    empty = [unit for unit in options.unit if totals[unit]["cells"] == 0]
    if empty:
        fail("no cells below %s" % ", ".join(empty))

    # Table
    order = sorted(totals, key=lambda unit: (unit == TOP_LEVEL, unit))
    lines = ["Netlist %s" % options.netlist,
             "A unit's row leaves out the instances below it that have rows of their own.",
             "",
             "%-28s %8s %10s %6s %16s %16s" % ("Unit", "Cells", "Registers", "SRAMs",
                                               "Cell area (um2)", "SRAM area (um2)")]
    for unit in order + ["total"]:
        counts = totals[unit] if unit != "total" else {
            column: sum(totals[other][column] for other in order) for column in columns}
        area = ("%16.1f %16.1f" % (counts["cell_area"], counts["sram_area"])) if options.lef else \
               "%16s %16s" % ("", "")
        lines.append("%-28s %8d %10d %6d %s" % (unit, counts["cells"], counts["registers"], counts["srams"], area))

    table = "\n".join(lines) + "\n"
    print(table, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
