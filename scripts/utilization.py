#!/usr/bin/env python3
# ============================================================================
#  utilization.py
#  Outline, aspect ratio and utilization from a DEF
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

from check_floorplan import read_settings

ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.02
START_TARGET = 0.53

# physical-only cells that fill the rows and count as free area
FILL_PATTERNS = ["FILLER*", "DECAP*"]


def fail(message):
    print("utilization: FAIL %s" % message)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def lef_sizes(paths):
    """SIZE of every MACRO and SITE, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("MACRO", "SITE"):
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                if len(fields) < 4 or fields[2] != "BY":
                    fail("%s: cannot read '%s'" % (path, line.strip()))
                sizes[name] = (float(fields[1]), float(fields[3]))
                name = None
            elif name and fields == ["END", name]:
                fail("%s: %s has no SIZE" % (path, name))
    return sizes


def read_def(path):
    text = read_text(path)

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("%s has no UNITS DISTANCE MICRONS" % path)
    dbu = float(units.group(1))

    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        fail("%s has no DIEAREA" % path)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        fail("%s: DIEAREA is not a rectangle: %s" % (path, die.group(1).strip()))
    (x0, y0), (x1, y1) = [(int(x) / dbu, int(y) / dbu) for x, y in points]
    die_box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    row_pattern = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", re.M)
    rows = []
    for match in row_pattern.finditer(text):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y)))
    if not rows:
        fail("%s has no rows" % path)
    row_count = len(re.findall(r"^ROW\s", text, re.M))
    if row_count != len(rows):
        fail("%s: %d of %d ROW statements could not be read" % (path, row_count - len(rows), row_count))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            fail("%s: cannot read component '%s'" % (path, entry[:60]))
        components.append((fields[1], fields[2]))
    if len(components) != int(section.group(1)):
        fail("%s: COMPONENTS says %s, read %d" % (path, section.group(1), len(components)))

    return dbu, die_box, rows, components


def core_box(rows, sizes, dbu):
    """Bounding box of the rows, each row's height being its site's."""
    x0 = y0 = x1 = y1 = None
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sizes:
            fail("no size for site %s" % site)
        width, height = sizes[site]
        right = x / dbu + (columns - 1) * step_x / dbu + width
        top = y / dbu + (lines - 1) * step_y / dbu + height
        x0 = x / dbu if x0 is None else min(x0, x / dbu)
        y0 = y / dbu if y0 is None else min(y0, y / dbu)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return x0, y0, x1, y1


def figures(path, sizes, macros, prefix):
    dbu, die, rows, components = read_def(path)
    core = core_box(rows, sizes, dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = macro_area = fill_area = spare_area = 0.0
    spares = 0
    missing = set()
    for name, master in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_area += width * height
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in FILL_PATTERNS):
            fill_area += width * height
        else:
            cell_area += width * height
            if name.startswith(prefix):
                spares += 1
                spare_area += width * height
    if missing:
        fail("%s: no LEF size for %s" % (path, ", ".join(sorted(missing)[:5])))

    return {
        "die": die, "core": core, "core_area": core_area, "cells": len(components),
        "cell_area": cell_area, "macro_area": macro_area, "fill_area": fill_area,
        "spares": spares, "spare_area": spare_area,
        "utilization": (cell_area + macro_area) / core_area,
        "without_spares": (cell_area - spare_area + macro_area) / core_area,
    }


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Outline and utilization of a placed or routed DEF")
    parser.add_argument("def_file", nargs="?", default="build/flow/8_detail_place.def")
    parser.add_argument("--start", default="build/flow/1_floorplan.def", help="the floorplan's DEF")
    parser.add_argument("--design", default="design.json", help="names the macros")
    parser.add_argument("--lef", action="append", help="LEF with cell and site sizes (repeat)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="gives the spare cells' prefix")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            macros = json.load(handle)["macros"] or []
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the macro list from %s: %s" % (options.design, error))

    lefs = options.lef or (
        [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "R", "SL")]
        + [os.path.join(platform, "%s.lef" % name) for name in macros])
    sizes = lef_sizes(lefs)

    try:
        prefix = read_settings(options.settings)["spare_prefix"]
    except (OSError, KeyError) as error:
        fail("cannot read spare_prefix from %s: %s" % (options.settings, error))
    start = figures(options.start, sizes, macros, prefix)
    now = figures(options.def_file, sizes, macros, prefix)

    # The spare cells are placed after the floorplan, so the starting figure
    # with them adds the area that they take in the DEF.
    start_with_spares = (start["cell_area"] + start["macro_area"] + now["spare_area"]) / start["core_area"]

    die = now["die"]
    core = now["core"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = die_width / die_height
    error = aspect / ASPECT_TARGET - 1.0

    print("DEF %s" % options.def_file)
    print("  %-22s %8.3f x %8.3f um, aspect %.4f (%+.2f%% from %.1f)"
          % ("die", die_width, die_height, aspect, 100 * error, ASPECT_TARGET))
    print("  %-22s %8.3f x %8.3f um, aspect %.4f, %.1f um2"
          % ("core", core_width, core_height, core_width / core_height, now["core_area"]))
    print("  %-22s %10.1f um2" % ("standard cell area", now["cell_area"]))
    print("  %-22s %10.1f um2, %d cells (%s*)" % ("of which spare cells", now["spare_area"], now["spares"], prefix))
    print("  %-22s %10.1f um2" % ("macro area", now["macro_area"]))
    if now["fill_area"]:
        print("  %-22s %10.1f um2 (not counted)" % ("filler and decap area", now["fill_area"]))
    print("  %-22s %9.1f%%  (%s)" % ("utilization", 100 * now["utilization"], options.def_file))
    print("  %-22s %9.1f%%" % ("without spare cells", 100 * now["without_spares"]))
    print("  %-22s %9.1f%%  (%s, target %.0f%%)"
          % ("starting utilization", 100 * start["utilization"], options.start, 100 * START_TARGET))
    print("  %-22s %9.1f%%  (the floorplan's with the spare cells' area added)"
          % ("with spare cells", 100 * start_with_spares))
    if start["spares"]:
        print("  note: the floorplan already holds %d spare cells" % start["spares"])

    if start["die"] != now["die"]:
        print("  note: the die differs from the floorplan's")
    if abs(error) > ASPECT_TOLERANCE:
        fail("die aspect %.4f is %+.2f%% from %.1f (tolerance %.0f%%)"
             % (aspect, 100 * error, ASPECT_TARGET, 100 * ASPECT_TOLERANCE))
    print("utilization: PASS aspect %.4f (%+.2f%%), utilization %.1f%% from %.1f%% at the floorplan, "
          "%.1f%% from %.1f%% without the %d spare cells"
          % (aspect, 100 * error, 100 * now["utilization"], 100 * start_with_spares,
             100 * now["without_spares"], 100 * start["without_spares"], now["spares"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
