#!/usr/bin/env python3
# ============================================================================
#  run.py
#  Build and run the top-level testbench
# ============================================================================

"""tb/run.py [TEST ...] [--build-only] [--no-build] [--period NS] [--all-rtl] [--ports-only]
          [--random-init] [--seeds FIRST-LAST]

TEST is a run name (workload, clip_latency, random, ahb, errors, ordering,
reset_core, reset_fabric, review, powerup), 'all', the default, or
'powerup_random'. The runs and their plusargs are those of design.json's
"bench", which sign-off runs, and 'random' runs every seed listed there. The
bench is built once into build/tb/, or the folder that TB_BUILD names, and
every run is started from the project root, as sign-off runs it.

'powerup_random' runs powerup on a second build in which every flip-flop,
SRAM word and variable starts random, once for each seed 1 to 16, and fails
if any seed fails. --random-init runs the selected tests on that build the
same way, and --seeds changes the seeds.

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
OBJECTS = {False: "obj", True: "obj_random"}

# Unknown values become random ones that the seed fixes, and every variable
# starts at such a value.
RANDOM_BUILD = ["--x-assign", "unique", "--x-initial", "unique"]
RANDOM_SEEDS = "1-16"


def binary(random_init):
    return os.path.join(BUILD, OBJECTS[random_init], "Vtb_pevensey_clip")


def bench_runs():
    """(name, plusargs) of every run in design.json's bench."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    runs = []
    for entry in plusargs:
        values = dict(item.lstrip("+").split("=", 1) for item in entry.split())
        name = values["test"] + ("_" + values["seed"] if "seed" in values else "")
        runs.append((name, entry))
    return runs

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


def build(all_rtl, ports_only, random_init):
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", "tb_pevensey_clip",
               "-Mdir", os.path.join(BUILD, OBJECTS[random_init]), "-j", "2"]
    if random_init:
        command += RANDOM_BUILD
    command += sources(all_rtl, ports_only)
    log_path = os.path.join(BUILD, "build_random.log" if random_init else "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("build failed, see %s" % os.path.relpath(log_path, ROOT))
        return False
    return True


def run(name, plusargs, period, seed=None):
    arguments = [binary(seed is not None)] + plusargs.split()
    if seed is not None:
        name = "%s_seed%d" % (name, seed)
        arguments += ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    arguments += ["+period_ns=%s" % period]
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
    print("%-20s %-6s %6.1f s  %s" % (name, "PASS" if passed else "FAIL", elapsed, "  ".join(figures)))
    return passed, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=["all"])
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--period", default="1.176")
    parser.add_argument("--all-rtl", action="store_true")
    parser.add_argument("--ports-only", action="store_true")
    parser.add_argument("--random-init", action="store_true")
    parser.add_argument("--seeds", default=RANDOM_SEEDS)
    options = parser.parse_args()

    tests = list(options.tests)
    random_init = options.random_init
    if "powerup_random" in tests:
        tests = ["powerup" if test == "powerup_random" else test for test in tests]
        random_init = True
    first, _, last = options.seeds.partition("-")
    seeds = list(range(int(first), int(last or first) + 1)) if random_init else [None]

    if not options.no_build and not build(options.all_rtl, options.ports_only, random_init):
        return 1
    if options.build_only:
        return 0

    selected = []
    for name, plusargs in bench_runs():
        base = name.split("_")[0] if name.startswith("random") else name
        if "all" in tests or name in tests or base in tests:
            selected.extend((name, plusargs, seed) for seed in seeds)
    if not selected:
        print("no such run: %s" % " ".join(options.tests))
        return 1

    failures = 0
    total = 0.0
    for name, plusargs, seed in selected:
        passed, elapsed = run(name, plusargs, options.period, seed)
        failures += 0 if passed else 1
        total += elapsed
    print("%d passed, %d failed (%.1f s of simulation, logs in %s)"
          % (len(selected) - failures, failures, total, os.path.relpath(BUILD, ROOT)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
