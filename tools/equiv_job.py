#!/usr/bin/env python3
# ============================================================================
#  equiv_job.py
#  eqcheck job for the placed netlist against the RTL
# ============================================================================

import argparse
import pathlib
import re
import shutil


def strip_scan_outputs(source, target):
    """Copy the netlist with scan_out turned from a port into a wire."""
    text = source.read_text()
    header, separator, body = text.partition(");")
    header = re.sub(r",\s*scan_out\b", "", header)
    body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body, count=1)
    target.write_text(header + separator + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--stages", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--reset_cycles", type=int, default=8)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job
    folder = arguments.folder.resolve()
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    shutil.copy(arguments.reference, inputs / "ref.v")
    shutil.copy(str(arguments.reference) + ".boxes", inputs / "ref.v.boxes")
    strip_scan_outputs(arguments.netlist, inputs / "net.v")
    shutil.copytree(arguments.stages, inputs / "stages")

    # An x of the RTL, such as a read past the end of an array, may be any
    # value in the netlist, so such findings need golden_x: dont_care.
    findings = pathlib.Path(str(arguments.reference) + ".findings")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in arguments.libs)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "reset: {rst_n: 0, hresetn: 0}",
        f"reset_cycles: {arguments.reset_cycles}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
