#!/usr/bin/env python3
# ============================================================================
#  run.py
#  Build and run the top-level testbench
# ============================================================================

"""tb/run.py [TEST ...] [--build-only] [--no-build] [--period NS] [--all-rtl] [--ports-only]

TEST is a run name (workload, clip_latency, random, ahb, errors, ordering,
reset_core, reset_fabric, review) or 'all', the default. 'random' runs every
seed listed below. The bench is built once into build/tb/, or the folder that
TB_BUILD names, and every run is started from the project root, as sign-off
runs it.

The RTL comes from design.json's "files". --all-rtl takes every rtl/*.sv
instead, for units not yet listed there. --ports-only builds the bench
against an empty top with the real port list, which checks the bench alone.
"""

import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("TB_BUILD", os.path.join(ROOT, "build", "tb"))
BINARY = os.path.join(BUILD, "obj", "Vtb_pevensey_clip")

RUNS = [
    ("workload", "+test=workload"),
    ("clip_latency", "+test=clip_latency"),
    ("random_1", "+test=random +seed=1"),
    ("random_2", "+test=random +seed=2"),
    ("ahb", "+test=ahb"),
    ("errors", "+test=errors"),
    ("ordering", "+test=ordering"),
    ("reset_core", "+test=reset_core"),
    ("reset_fabric", "+test=reset_fabric"),
    ("review", "+test=review"),
]

# the clock-gate cell has no model in the repository
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def port_stub():
    """The top's port list with every output tied low."""
    with open(os.path.join(ROOT, "rtl", "pevensey_clip.sv")) as handle:
        lines = handle.read().splitlines()
    header = []
    for line in lines:
        header.append(line)
        if line.strip() == ");":
            break
    path = os.path.join(BUILD, "port_stub.sv")
    outputs = ["vtx_ready", "idx_ready", "tri_valid", "tri_data", "hreadyout", "hresp", "hrdata", "scan_out"]
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for name in outputs:
            handle.write("    assign %s = '0;\n" % name)
        handle.write("endmodule\n")
    return [path]


def sources(all_rtl=False, ports_only=False):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if ports_only:
        files = [os.path.join(ROOT, "rtl", "pc_pkg.sv")] + port_stub()
    elif all_rtl:
        files = [os.path.join(ROOT, "rtl", "pc_pkg.sv")]
        files += sorted(f for f in glob.glob(os.path.join(ROOT, "rtl", "*.sv")) if not f.endswith("pc_pkg.sv"))
    else:
        files = [os.path.join(ROOT, name) for name in design["files"]]
    files += sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files.append(os.path.join(flow_home, CELL_MODEL))
    files.append(os.path.join(ROOT, "tb", "tb_pevensey_clip.sv"))
    return files


def build(all_rtl, ports_only):
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", "tb_pevensey_clip",
               "-Mdir", os.path.join(BUILD, "obj"), "-j", "2"] + sources(all_rtl, ports_only)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("build failed, see %s" % os.path.relpath(os.path.join(BUILD, "build.log"), ROOT))
        return False
    return True


def run(name, plusargs, period):
    arguments = [BINARY] + plusargs.split() + ["+period_ns=%s" % period]
    start = time.time()
    result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    elapsed = time.time() - start
    with open(os.path.join(BUILD, name + ".log"), "w") as log:
        log.write(result.stdout)
    bench_lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""
    passed = last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    figures = [line for line in bench_lines if line.startswith("FIGURE")]
    print("%-14s %-10s %6.1f s  %s" % (name, "PASS" if passed else "FAIL", elapsed, "  ".join(figures)))
    return passed, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=["all"])
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--period", default="1.176")
    parser.add_argument("--all-rtl", action="store_true")
    parser.add_argument("--ports-only", action="store_true")
    options = parser.parse_args()

    if not options.no_build and not build(options.all_rtl, options.ports_only):
        return 1
    if options.build_only:
        return 0

    selected = []
    for name, plusargs in RUNS:
        base = name.split("_")[0] if name.startswith("random") else name
        if "all" in options.tests or name in options.tests or base in options.tests:
            selected.append((name, plusargs))
    if not selected:
        print("no such run: %s" % " ".join(options.tests))
        return 1

    failures = 0
    total = 0.0
    for name, plusargs in selected:
        passed, elapsed = run(name, plusargs, options.period)
        failures += 0 if passed else 1
        total += elapsed
    print("%d passed, %d failed (%.1f s of simulation, logs in %s)"
          % (len(selected) - failures, failures, total, os.path.relpath(BUILD, ROOT)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
