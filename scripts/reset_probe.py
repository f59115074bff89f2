#!/usr/bin/env python3
# ============================================================================
#  reset_probe.py
#  First transfers after each reset, in simulation
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = "tests/probes/tb_reset_probe.sv"
BENCH_TOP = "tb_reset_probe"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

LINES = {
    "assert": re.compile(r"PROBE assert (\d+) (\w+) vertices (\d+)$"),
    "release": re.compile(r"PROBE release (\d+) (\w+) offset ([\d.]+) ns$"),
    "core": re.compile(r"PROBE core (\d+) ready vtx (-?\d+) idx (-?\d+) transfer vtx (-?\d+) idx (-?\d+) "
                       r"after (-?[\d.]+) ns held (\d+) setup (-?\d+)$"),
    "setup": re.compile(r"PROBE setup (\d+) edge (\d+) beats (\d+) (after_release|before_release)$"),
    "stale": re.compile(r"PROBE stale (\d+) tri_valid at ([\d.]+) ns$"),
    "commit": re.compile(r"PROBE commit (\d+) (applied|pending) after (\d+) reads$"),
    "fabric": re.compile(r"PROBE fabric (\d+) (\w+) write_ready ([01x]) write_response ([01x]) "
                         r"read_ready ([01x]) read_response ([01x]) read (written|not_written)$"),
    "end": re.compile(r"PROBE end core (\d+) fabric (\d+) vertices (\d+) beats (\d+)$"),
}


class Failure(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    return path


def sources(options):
    with open(existing(options.design)) as handle:
        names = json.load(handle)["files"]
    if options.rtl_from:
        if not os.path.isdir(options.rtl_from):
            raise Failure("missing folder %s" % options.rtl_from)
        files = [existing(os.path.join(options.rtl_from, os.path.basename(name))) for name in names]
    else:
        files = [existing(name) for name in names]
    files.append(existing(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_MODEL)))
    files += [existing(path) for path in sorted(glob.glob("rtl/models/*.v"))]
    files.append(existing(BENCH))
    return files


def simulate(options):
    if not options.run:
        raise Failure("no simulator command given (--run)")
    os.makedirs(options.build, exist_ok=True)
    file_list = os.path.join(options.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources(options)) + "\n")
    command = shlex.split(options.run.replace("{files}", file_list).replace("{top}", BENCH_TOP))
    log_path = os.path.join(options.build, "probe.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Failure("the simulation timed out after %d s, see %s" % (options.timeout, log_path))
        except OSError as error:
            raise Failure("cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        raise Failure("the simulator exited with %d, see %s" % (result.returncode, log_path))
    with open(log_path) as handle:
        return handle.read(), log_path


def parse(log, log_path):
    found = collections.defaultdict(list)
    for line in log.splitlines():
        if not line.startswith("PROBE"):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line.strip())
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise Failure("line not read in %s: %s" % (log_path, line.strip()[:100]))
    if len(found["end"]) != 1:
        raise Failure("the probe did not reach its end, see %s" % log_path)
    cores, fabrics = (int(value) for value in found["end"][0][:2])
    if cores == 0 or fabrics == 0:
        raise Failure("no release of rst_n or hresetn in %s" % log_path)
    if len(found["release"]) != cores or len(found["core"]) != cores or len(found["fabric"]) != fabrics:
        raise Failure("%d and %d releases announced, %d and %d measured, see %s"
                      % (cores, fabrics, len(found["core"]), len(found["fabric"]), log_path))
    return found


def report(options):
    log, log_path = simulate(options)
    found = parse(log, log_path)
    asserted = {number: (label, int(vertices)) for number, label, vertices in found["assert"]}
    releases = {number: (label, float(offset)) for number, label, offset in found["release"]}
    setups = {number: (int(edge), int(beats), where) for number, edge, beats, where in found["setup"]}
    commits = {number: state for number, state, _ in found["commit"]}

    subject = options.rtl_from or "the RTL of design.json"
    lines = ["First transfers after each reset, %s" % subject, "",
             "Edges count from edge 0, the first edge that samples the reset high.", ""]
    lines.append("%-5s %-9s %8s %8s %9s %9s %10s %10s %9s %5s %-19s %s" % (
        "rst_n", "Case", "Vertices", "Offset", "vtx_ready", "idx_ready", "vtx taken", "idx taken", "After",
        "Held", "First triangle", "Commit"))
    ready_edges = collections.Counter()
    transfer_edges = collections.Counter()
    first_triangles = collections.Counter()
    for number, vtx_ready, idx_ready, vtx_edge, idx_edge, after, held, _ in found["core"]:
        label, offset = releases[number]
        vertices = asserted.get(number, (label, None))[1]
        setup = setups.get(number)
        lines.append("%-5s %-9s %8s %5.2f ns %9s %9s %10s %10s %6.3f ns %5s %-19s %s" % (
            number, label, "-" if vertices is None else "%d (%d)" % (vertices, vertices % 8), offset,
            vtx_ready, idx_ready, vtx_edge, idx_edge, float(after), held,
            "none" if setup is None else "%d, %s" % (setup[0], setup[2].replace("_", " ")),
            commits.get(number, "-")))
        ready_edges[(vtx_ready, idx_ready)] += 1
        transfer_edges[(vtx_edge, idx_edge, after)] += 1
        first_triangles["none" if setup is None else setup[2]] += 1
    lines.append("")

    lines.append("%-6s %-9s %11s %14s %10s %13s %9s" % ("hresetn", "Case", "Write ready", "Write response",
                                                       "Read ready", "Read response", "Register"))
    okay = 0
    for number, label, write_ready, write_response, read_ready, read_response, written in found["fabric"]:
        lines.append("%-7s %-9s %11s %14s %10s %13s %9s" % (number, label, write_ready, write_response,
                                                          read_ready, read_response, written.replace("_", " ")))
        if (write_ready, write_response, read_ready, read_response, written) == ("1", "0", "1", "0", "written"):
            okay += 1
    lines.append("")

    lines.append("Releases of rst_n: %d" % len(found["core"]))
    for (vtx_ready, idx_ready), count in sorted(ready_edges.items()):
        lines.append("  vtx_ready first high at edge %s, idx_ready at edge %s: %d" % (vtx_ready, idx_ready, count))
    for (vtx_edge, idx_edge, after), count in sorted(transfer_edges.items()):
        lines.append("  first vertex taken at edge %s (%s ns), first index beat at edge %s: %d"
                     % (vtx_edge, after, idx_edge, count))
    for where, count in sorted(first_triangles.items()):
        lines.append("  first triangle from a beat %s: %d" % (where.replace("_", " "), count))
    lines.append("  setup beats seen while stale: %d" % len(found["stale"]))
    lines.append("  releases during a commit: %d, COMMIT[0] read 0 afterwards: %d"
                 % (len(commits), sum(state == "applied" for state in commits.values())))
    lines.append("Releases of hresetn: %d, write at edge H0 answered OKAY and read back: %d"
                 % (len(found["fabric"]), okay))

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Count the edges to the first transfer after each reset")
    parser.add_argument("--run", help="simulator command with {files} (a file list) and {top}")
    parser.add_argument("--design", default="design.json", help="lists the RTL")
    parser.add_argument("--rtl-from", help="take the RTL files from this folder, such as a build's synth/sources")
    parser.add_argument("--build", default="build/check/records/reset_probe")
    parser.add_argument("--report", default="build/check/records/reset_probe.rpt")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    try:
        text = report(options)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print("reset_probe: FAIL %s" % failure)
        return 1
    sys.stdout.write(text)
    print("reset_probe: report in %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
