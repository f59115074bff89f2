#!/usr/bin/env python3
# ============================================================================
#  equiv_job.py
#  eqcheck job for the placed netlist against the RTL
# ============================================================================

import argparse
import gzip
import json
import pathlib
import re
import shutil
import sys

FLOP_CELL = re.compile(r"^\s*((?:SDF|DFF|ASYNC_DFF|DHL|DLL)\w*)\s+(\\\S+|\w+)", re.M)
READ_PAST_END = re.compile(r"^warning \S*?([\w.]+\.s?v):(\d+): this read of (\w+) can pass the end")


def strip_scan_outputs(text, target):
    """Write the netlist with scan_out turned from a port into a wire."""
    header, separator, body = text.partition(");")
    header = re.sub(r",\s*scan_out\b", "", header)
    body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body, count=1)
    target.write_text(header + separator + body)


def spare_count(path):
    """Spare instance count and name prefix of the spare report."""
    try:
        report = json.loads(path.read_text())
        return int(report["spare_instances"]), report["prefix"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"equiv_job: cannot read the spare count and prefix of {path}: {type(error).__name__}: {error}")


def remove_spares(text, prefix):
    """The netlist without the instances named with the prefix, and without the
    wires that only they used; and the number of instances removed."""
    name = r"\\?" + re.escape(prefix) + r"\S*"
    instance = re.compile(r"^[ \t]*\S+[ \t]+(" + name + r")[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
    nets = set()
    removed = 0
    kept = []
    position = 0
    for match in instance.finditer(text):
        kept.append(text[position:match.start()])
        position = match.end()
        removed += 1
        nets.update(net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(2)) if net.strip())
    kept.append(text[position:])
    text = "".join(kept)

    # Wires left with their declaration alone
    uses = dict.fromkeys(nets, 0)
    for token in re.finditer(r"\\\S+|[A-Za-z_][\w$]*", text):
        if token.group() in uses:
            uses[token.group()] += 1
    unused = {net for net, count in uses.items() if count == 1}
    declaration = re.compile(r"^[ \t]*wire[ \t]+(\S+)[ \t]*;[ \t]*\n", re.M)
    text = declaration.sub(lambda match: "" if match.group(1) in unused else match.group(0), text)
    return text, removed


def read_ladder(stages):
    path = stages / "ladder.txt"
    if path.exists():
        return path.read_text()
    return gzip.open(str(path) + ".gz", "rt").read()


def check_same_synthesis(netlist_text, stages):
    """Stop unless the netlist's flip-flops are exactly those that the stages keep."""
    netlist = {name.lstrip("\\") for _, name in FLOP_CELL.findall(netlist_text)}
    kept = set()
    for line in read_ladder(stages).splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            kept.add(fields[2].replace("/", "."))
    if netlist == kept:
        return
    only_netlist = sorted(netlist - kept)
    only_stages = sorted(kept - netlist)
    sys.exit(
        "equiv_job: the placed netlist and the synthesis stages come from different runs "
        f"({len(only_netlist)} flip-flops only in the netlist, such as {only_netlist[:3]}; "
        f"{len(only_stages)} only in the stages, such as {only_stages[:3]}); "
        "synthesize and place again before the check"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--stages", type=pathlib.Path, required=True)
    parser.add_argument("--spares", type=pathlib.Path, required=True, help="JSON of the spare report")
    parser.add_argument("--spare-prefix", help="default: the spare report's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=420)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job
    folder = arguments.folder.resolve()
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "eqcheck.log"):
        (folder / stale).unlink(missing_ok=True)

    # The spare cells were placed after synthesis, so they leave the copy.
    count, prefix = spare_count(arguments.spares)
    if arguments.spare_prefix not in (None, prefix):
        sys.exit(f"equiv_job: the spare prefix {arguments.spare_prefix} differs from {prefix} of {arguments.spares}")
    netlist_text, removed = remove_spares(arguments.netlist.read_text(), prefix)
    if removed != count:
        sys.exit(f"equiv_job: {removed} instances named {prefix}* removed from {arguments.netlist}, "
                 f"but the spare report {arguments.spares} counts {count}")
    print(f"equiv_job: {removed} spare instances removed from the copy of the netlist")
    strip_scan_outputs(netlist_text, inputs / "net.v")
    check_same_synthesis(netlist_text, arguments.stages)
    shutil.copy(arguments.reference, inputs / "ref.v")
    shutil.copy(str(arguments.reference) + ".boxes", inputs / "ref.v.boxes")
    shutil.copytree(arguments.stages, inputs / "stages")

    # x in the reference
    findings = pathlib.Path(str(arguments.reference) + ".findings").read_text().splitlines()
    kinds = {line.split()[0] for line in findings if line.strip()}
    if "stop" in kinds:
        sys.exit("equiv_job: the reference was not written, see its findings")
    open_kinds = sorted(kinds & {"undriven", "z", "full_case", "parallel_case"})
    reads = []
    for line in findings:
        match = READ_PAST_END.match(line)
        if match:
            reads.append(f"{match.group(1)}:{match.group(2)}, read of {match.group(3)} past its end")
    for read in reads:
        print(f"equiv_job: x in the RTL at {read}")

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in arguments.libs)
    lines = [
        f"# {arguments.top}: placed netlist against the RTL",
        "",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libs}]",
        "",
        "# The reference is written in word-level cells.",
        "coarse_cells: true",
        "",
        "# Every power-up of the netlist must act as some power-up of the RTL. No",
        "# reset is assumed, so the registers that are left unreset on purpose",
        "# (snapshot and commit data held across the crossings, data-path and",
        "# SRAM address and data registers) need no setting of their own.",
        "mode: replace",
        "clock: ['clk', 'hclk']",
        "",
        "# Functional mode. The scan outputs are taken off both designs, and the",
        "# shift path is covered by the scan shift simulation.",
        "constants: {scan_en: 0}",
        "",
        "# The pulse guard takes a single clock. With clk and hclk asynchronous it",
        "# is turned off, so glitches and the crossings are left to the",
        "# clock-domain crossing check.",
        "control_rule: off",
        "",
    ]
    if reads or open_kinds:
        places = reads + [line for line in findings if line.split(" ", 1)[0] in open_kinds]
        lines += [
            "# The RTL leaves these values open, and the netlist may fill them with",
            "# any value until the RTL masks them:",
        ]
        lines += [f"#   {place}" for place in places]
        lines += ["golden_x: dont_care"]
    else:
        lines += [
            "# No read passes the end of an array and no value is left open, so the",
            "# netlist must match every bit. The x that the reference still gives",
            "# for an index past the end is out of reach of a masked index.",
            "golden_x: free",
        ]
    lines += [
        "",
        "# The stages of the same synthesis run pair the registers. Without them",
        "# no relation is found.",
        "hints: ['in/stages']",
        "",
        "# A pass takes under a minute. A run that ends without an answer fails",
        "# as a difference does, and the budget keeps it well inside the CI time.",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
