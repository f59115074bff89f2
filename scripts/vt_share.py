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


def instance_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    modules = 0
    masters = []
    for tokens in statements(text):
        head = tokens[0]
        if head == "module":
            modules += 1
        elif head in DECLARATIONS:
            continue
        elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-2] == ")":
            masters.append(head)
        else:
            fail("unexpected statement: %s" % " ".join(tokens)[:80])
    if modules != 1:
        fail("%s holds %d modules, expected one flat module" % (path, modules))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT cells in a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/8_detail_place.v")
    parser.add_argument("--design", default="design.json", help="names the macros, which are not counted")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            macros = json.load(handle)["macros"] or []
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the macro list from %s: %s" % (options.design, error))

    counts = {"SL": 0, "L": 0, "R": 0}
    macro_count = 0
    for master in instance_masters(options.netlist):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_count += 1
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            fail("cell %s is neither a macro nor an ASAP7 standard cell" % master)
        counts[flavor.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail("no standard cells in %s" % options.netlist)

    print("Netlist %s: %d standard cells, %d macros not counted" % (options.netlist, total, macro_count))
    for flavor, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print("  %-5s %7d  %5.1f%%" % (name, counts[flavor], 100.0 * counts[flavor] / total))

    share = counts["SL"] / total
    if share > SLVT_LIMIT:
        fail("SLVT share %.1f%% over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    print("vt_share: PASS SLVT share %.1f%% (limit %.0f%%)" % (100 * share, 100 * SLVT_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
