#!/usr/bin/env python3
# ============================================================================
#  run.py
#  The project's own checks on faulty inputs
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys

BAD = "build/own/bad"


def cases(options):
    python = [sys.executable]
    xcheck = ["--run", options.xcheck_run] if options.xcheck_run else []
    pnr = shlex.split(options.pnr) + ["scripts/clock_tree.tcl"] if options.pnr else None
    listed = [
        ("scan chain with one SI reconnected",
         python + ["scripts/scan_shift.py", BAD + "/scan_si.v", "--build", BAD + "/scan_si"], {}),
        ("scan flop with SE tied low",
         python + ["scripts/scan_shift.py", BAD + "/scan_se.v", "--build", BAD + "/scan_se"], {}),
        ("scan netlist missing",
         python + ["scripts/scan_shift.py", BAD + "/none.v", "--build", BAD + "/scan_none"], {}),
        ("SLVT share over the limit",
         python + ["scripts/vt_share.py", BAD + "/slvt.v"], {}),
        ("Vt netlist missing",
         python + ["scripts/vt_share.py", BAD + "/none.v"], {}),
        ("square die",
         python + ["scripts/utilization.py", BAD + "/square.def"], {}),
        ("DEF missing",
         python + ["scripts/utilization.py", BAD + "/none.def"], {}),
        ("RTL with the reset of vtx_ready removed",
         python + ["scripts/xcheck.py", "--rtl-from", BAD + "/rtl", "--build", BAD + "/xcheck"] + xcheck, {}),
        ("X check without a simulator command",
         python + ["scripts/xcheck.py", "--run", "", "--build", BAD + "/xcheck_none"], {}),
    ]
    if pnr:
        listed += [
            ("clock tree check on a database without a tree",
             pnr, {"CLOCK_TREE_DB": options.untreed}),
            ("clock tree database missing",
             pnr, {"CLOCK_TREE_DB": BAD + "/none.odb"}),
        ]
    return listed


def main():
    parser = argparse.ArgumentParser(description="Each own check must fail on its faulty input")
    parser.add_argument("--xcheck-run", default=os.environ.get("XCHECK_RUN"))
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="the router's command line")
    parser.add_argument("--untreed", default="build/flow/8_detail_place.odb", help="a database before the tree")
    parser.add_argument("--skip-make", action="store_true", help="reuse the faulty inputs")
    options = parser.parse_args()

    if not options.skip_make:
        made = subprocess.run([sys.executable, "tests/own_checks/make_bad_inputs.py", "--out", BAD])
        if made.returncode != 0:
            print("cannot make the faulty inputs")
            return 1

    passed = failed = 0
    for title, command, environment in cases(options):
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env=dict(os.environ, **environment))
        verdict = [line for line in result.stdout.splitlines() if ": FAIL " in line or ": PASS " in line]
        seen = verdict[-1] if verdict else "(no verdict line)"
        if result.returncode != 0 and ": FAIL " in seen:
            passed += 1
            print("failed as it must: %s\n    %s" % (title, seen))
        else:
            failed += 1
            print("DID NOT FAIL: %s (exit %d)\n    %s" % (title, result.returncode, seen))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
