#!/usr/bin/env python3
# ============================================================================
#  vt_share.py
#  Threshold-voltage shares of the standard cells
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

from check_floorplan import read_settings

SLVT_LIMIT = 0.28

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "endmodule"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print("vt_share: FAIL %s" % message)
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
            found.append((head, tokens[1].lstrip("\\")))
        else:
            fail("unexpected statement: %s" % " ".join(tokens)[:80])
    if modules != 1:
        fail("%s holds %d modules, expected one flat module" % (path, modules))
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT cells in a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/8_detail_place.v")
    parser.add_argument("--design", default="design.json", help="names the macros, which are not counted")
    parser.add_argument("--settings", default="flow/settings.tcl", help="gives the spare cells' prefix")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            macros = json.load(handle)["macros"] or []
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the macro list from %s: %s" % (options.design, error))

    try:
        prefix = read_settings(options.settings)["spare_prefix"]
    except (OSError, KeyError) as error:
        fail("cannot read spare_prefix from %s: %s" % (options.settings, error))

    # The spare cells serve no function until an ECO uses them, so the share
    # is that of the other cells.
    counts = {"SL": 0, "L": 0, "R": 0}
    spares = {"SL": 0, "L": 0, "R": 0}
    macro_count = 0
    for master, name in instances(options.netlist):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_count += 1
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            fail("cell %s is neither a macro nor an ASAP7 standard cell" % master)
        (spares if name.startswith(prefix) else counts)[flavor.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail("no standard cells in %s" % options.netlist)

    print("Netlist %s: %d standard cells, %d spare cells (%s*) and %d macros not counted"
          % (options.netlist, total, sum(spares.values()), prefix, macro_count))
    for flavor, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print("  %-5s %7d  %5.1f%%" % (name, counts[flavor], 100.0 * counts[flavor] / total))

    share = counts["SL"] / total
    with_spares = (counts["SL"] + spares["SL"]) / (total + sum(spares.values()))
    print("  SLVT share with the spare cells counted %.1f%%" % (100 * with_spares))
    if share > SLVT_LIMIT:
        fail("SLVT share %.1f%% over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    print("vt_share: PASS SLVT share %.1f%% (limit %.0f%%)" % (100 * share, 100 * SLVT_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
