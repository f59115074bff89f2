#!/usr/bin/env python3
# ============================================================================
#  make_bad_inputs.py
#  Faulty copies of the netlist, DEF and RTL
# ============================================================================

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print("wrote %s" % path)


def scan_flops(text):
    """Spans of the scan flop instances, in netlist order."""
    return [match for match in re.finditer(r"^ SDFH\w+ (\\\S+ |\w+) \([^;]*;", text, re.M)]


def reconnect_si(text, index):
    """One flop's scan input moved to its own data input net."""
    flop = scan_flops(text)[index]
    statement = flop.group(0)
    data = re.search(r"\.D\(([^)]*)\)", statement).group(1)
    changed = re.sub(r"\.SI\(([^)]*)\)", lambda match: ".SI(%s)" % data, statement)
    print("  %s: SI now on the data net %s" % (flop.group(1).strip(), data.strip()))
    return text[:flop.start()] + changed + text[flop.end():]


def tie_se(text, index):
    """One flop's scan enable tied low."""
    flop = scan_flops(text)[index]
    changed = re.sub(r"\.SE\(([^)]*)\)", lambda match: ".SE(1'b0)", flop.group(0))
    print("  %s: SE tied low" % flop.group(1).strip())
    return text[:flop.start()] + changed + text[flop.end():]


def more_slvt(text, share):
    """RVT cells turned into SLVT ones until SLVT passes the share."""
    cells = re.findall(r"^ \w+_ASAP7_75t_(SL|L|R) ", text, re.M)
    needed = int(share * len(cells)) - cells.count("SL") + 1
    changed = [0]

    def swap(match):
        if changed[0] >= needed:
            return match.group(0)
        changed[0] += 1
        return match.group(1) + "_ASAP7_75t_SL "

    text = re.sub(r"^( \w+)_ASAP7_75t_R ", swap, text, flags=re.M)
    print("  %d of %d cells moved from RVT to SLVT" % (changed[0], len(cells)))
    return text


def square_die(text):
    """DIEAREA made as tall as it is wide."""
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x0, y0, x1, _ = (int(value) for value in match.groups())
    line = "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1, y0 + (x1 - x0))
    print("  %s" % line)
    return text[:match.start()] + line + text[match.end():]


def drop_reset(text, register):
    """The reset assignment of one register removed."""
    pattern = re.compile(r"^\s*%s\s*<=\s*1'b0;\n" % re.escape(register), re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit("expected one reset assignment of %s" % register)
    print("  reset of %s removed" % register)
    return pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/8_detail_place.v")
    parser.add_argument("--def-file", default="build/flow/8_detail_place.def")
    parser.add_argument("--out", default="build/own/bad")
    options = parser.parse_args()

    netlist = read(options.netlist)
    write(os.path.join(options.out, "scan_si.v"), reconnect_si(netlist, 1000))
    write(os.path.join(options.out, "scan_se.v"), tie_se(netlist, 2000))
    write(os.path.join(options.out, "slvt.v"), more_slvt(netlist, 0.30))
    write(os.path.join(options.out, "square.def"), square_die(read(options.def_file)))
    write(os.path.join(options.out, "rtl", "pc_vertex_stage.sv"),
          drop_reset(read("rtl/pc_vertex_stage.sv"), "vtx_ready"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
