#!/usr/bin/env python3
# ============================================================================
#  xcheck.py
#  Four-state check of the control outputs after reset
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = "tb/xcheck/tb_xcheck.sv"
BENCH_TOP = "tb_xcheck"
KIT_VERILOG = "platforms/asap7/verilog/stdcell"
FLAVORS = ("R", "L", "SL")


class Failure(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    return path


def kit_models(directory, flavors):
    """The kit's cell models, which are given for RVT alone, copied for each
    flavor with the cell names changed."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_VERILOG)
    originals = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not originals:
        raise Failure("no cell models in %s" % source)
    os.makedirs(directory, exist_ok=True)
    files = []
    for flavor in flavors:
        for original in originals:
            with open(original) as handle:
                text = handle.read()
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text)
            path = os.path.join(directory, "%s_%s" % (flavor, os.path.basename(original)))
            with open(path, "w") as handle:
                handle.write(text)
            files.append(path)
    files.append(existing(os.path.join(source, "empty.v")))
    return files


def sources(options):
    if options.netlist:
        files = [existing(options.netlist)]
        files += kit_models(os.path.join(options.build, "cells"), FLAVORS)
    else:
        with open(existing(options.design)) as handle:
            design = json.load(handle)
        files = []
        for name in design["files"]:
            replaced = os.path.join(options.rtl_from, os.path.basename(name)) if options.rtl_from else None
            files.append(existing(replaced if replaced and os.path.isfile(replaced) else name))
        files += kit_models(os.path.join(options.build, "cells"), ("R",))
    files += [existing(path) for path in sorted(glob.glob("rtl/models/*.v"))]
    files.append(existing(BENCH))
    return files


def check(options):
    if not options.run:
        raise Failure("no simulator command given (--run or XCHECK_RUN)")
    os.makedirs(options.build, exist_ok=True)
    file_list = os.path.join(options.build, "gates.f" if options.netlist else "rtl.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources(options)) + "\n")

    command = shlex.split(options.run.replace("{files}", file_list).replace("{top}", BENCH_TOP))
    log_path = os.path.join(options.build, "gates.log" if options.netlist else "rtl.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Failure("the simulation timed out after %d s, see %s" % (options.timeout, log_path))
        except OSError as error:
            raise Failure("cannot run %s: %s" % (command[0], error))
    with open(log_path) as handle:
        log = handle.read()

    for line in log.splitlines():
        if line.startswith("XCHECK unknown"):
            print("  " + line[len("XCHECK "):])
    if result.returncode != 0:
        raise Failure("the simulator exited with %d, see %s" % (result.returncode, log_path))
    start = re.search(r"^XCHECK start (\d+) outputs unknown", log, re.M)
    if not start:
        raise Failure("no result, see %s" % log_path)
    if int(start.group(1)) == 0:
        raise Failure("no output was unknown before reset, so the simulator did not start from X")
    passed = re.search(r"^XCHECK PASS (.*)$", log, re.M)
    if "XCHECK FAIL" in log or not passed:
        reason = "control outputs unknown after reset" if "XCHECK FAIL" in log else "no result"
        raise Failure("%s, see %s" % (reason, log_path))
    return "%s, %s unknown before reset" % (passed.group(1), start.group(1))


def main():
    parser = argparse.ArgumentParser(description="Control outputs must be 0 or 1 after both resets, from an unknown start")
    parser.add_argument("--run", default=os.environ.get("XCHECK_RUN"),
                        help="four-state simulator command with {files} (a file list) and {top}")
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--design", default="design.json", help="lists the RTL")
    parser.add_argument("--rtl-from", help="take each RTL file from this folder where it holds one of that name")
    parser.add_argument("--build", default="build/own/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    subject = options.netlist or ("RTL" + (" with files from %s" % options.rtl_from if options.rtl_from else ""))
    print("X check of %s" % subject)
    try:
        summary = check(options)
    except Failure as failure:
        print("xcheck: FAIL %s" % failure)
        return 1
    print("xcheck: PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
