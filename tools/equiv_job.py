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
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
ASSIGNMENT_COLUMNS = ["gate", "kind", "spare", "cell", "x_um", "y_um", "distance_um", "cost_ps", "register"]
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


def spare_instances(text, prefix):
    """Each instance named with the prefix: its cell, the nets on its pins and
    its place in the text."""
    name = r"\\?" + re.escape(prefix) + r"\S*"
    instance = re.compile(r"^[ \t]*(\S+)[ \t]+(" + name + r")[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
    found = {}
    for match in instance.finditer(text):
        nets = {net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(3)) if net.strip()}
        found[match.group(2).lstrip("\\")] = {"cell": match.group(1), "nets": nets, "span": match.span()}
    return found


def remove_spares(text, prefix, keep=()):
    """The netlist without the instances named with the prefix, but for those
    in keep, and without the wires that only they used; and the number of
    instances removed."""
    nets = set()
    removed = 0
    kept = []
    position = 0
    for name, found in sorted(spare_instances(text, prefix).items(), key=lambda item: item[1]["span"]):
        if name in keep:
            continue
        start, end = found["span"]
        kept.append(text[position:start])
        position = end
        removed += 1
        nets.update(found["nets"])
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


def kept_registers(stages):
    """Registers of the synthesis run, named as in its netlist."""
    kept = set()
    for line in read_ladder(stages).splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            kept.add(fields[2].replace("/", "."))
    return kept


def check_same_synthesis(netlist_text, stages, absent=frozenset()):
    """Stop unless the netlist's flip-flops are exactly those that the stages
    keep, less the absent ones."""
    netlist = {name.lstrip("\\") for _, name in FLOP_CELL.findall(netlist_text)}
    kept = kept_registers(stages) - absent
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


# ----------------------------------------------------------------------------
#  Spare assignment of an ECO
# ----------------------------------------------------------------------------

def read_assignment(path):
    """Rows of the spare assignment, each with its line number."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"equiv_job: cannot read the spare assignment {path}: {error.strerror}")
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = [column for column in ASSIGNMENT_COLUMNS if column not in header]
            if missing:
                sys.exit(f"equiv_job: {path}:{number}: the header has no {', '.join(missing)}")
            continue
        if len(fields) != len(header):
            sys.exit(f"equiv_job: {path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, (field.strip() for field in fields)))
        row["line"] = number
        rows.append(row)
    if not rows:
        sys.exit(f"equiv_job: the spare assignment {path} lists no spare")
    for column in ("gate", "spare", "register"):
        values = [row[column] for row in rows if row[column] != "-"]
        twice = sorted({value for value in values if values.count(value) > 1})
        if twice:
            sys.exit(f"equiv_job: {path}: the {column} {twice[0]} stands on more than one row")
    return rows


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name


def apply_assignment(text, rows, path, netlist_path, prefix, stages, base):
    """The netlist with each used spare flip-flop named after its register,
    the names of the spares and tie cells to keep, the renames and the number
    of tie cells kept. A base netlist is left as it is."""
    instances = spare_instances(text, prefix)
    registers = kept_registers(stages)
    flops = {name.lstrip("\\") for _, name in FLOP_CELL.findall(text)}
    renames = {}
    for row in rows:
        where = f"{path}:{row['line']}"
        spare = row["spare"]
        if spare not in instances:
            sys.exit(f"equiv_job: {where}: the spare {spare} is not in {netlist_path}")
        cell = instances[spare]["cell"]
        if row["cell"] != cell:
            sys.exit(f"equiv_job: {where}: {spare} is {cell} in {netlist_path}, the assignment gives {row['cell']}")
        is_flop = FLOP_CELL.match(f"{cell} {spare}") is not None
        register = row["register"]
        if is_flop and register == "-":
            sys.exit(f"equiv_job: {where}: the spare flip-flop {spare} carries no register")
        if not is_flop and register != "-":
            sys.exit(f"equiv_job: {where}: {spare} ({cell}) is not a flip-flop, but the row names the register "
                     f"{register}")
        if not is_flop:
            continue
        if register not in registers:
            sys.exit(f"equiv_job: {where}: the register {register} of {spare} is not a register of the synthesis "
                     f"run in {stages}")
        if register in flops:
            sys.exit(f"equiv_job: {where}: the register {register} of {spare} is already a flip-flop of "
                     f"{netlist_path}")
        renames[spare] = register

    # Before the ECO a used spare is still tied: a gate has no net beyond
    # its ties, and a flip-flop only its clock.
    if base:
        for row in rows:
            spare = row["spare"]
            nets = {net for net in instances[spare]["nets"] if not net.lstrip("\\").startswith(prefix)}
            if len(nets) > (1 if spare in renames else 0):
                sys.exit(f"equiv_job: {path}:{row['line']}: {spare} is on {', '.join(sorted(nets))} in "
                         f"{netlist_path}, so the netlist is not the one before the ECO")
        return text, set(), renames, 0

    # A tie cell stays while it still holds a pin of a used spare, so that
    # the pin is not left undriven in the copy.
    used = {row["spare"] for row in rows}
    used_nets = set().union(*(instances[spare]["nets"] for spare in used))
    tie = re.compile(re.escape(prefix) + r"\d{2,}_tie(_[a-z]+)?")
    ties = {name for name, found in instances.items()
            if name not in used and tie.fullmatch(name) and found["nets"] & used_nets}

    for spare, register in renames.items():
        pattern = re.compile(r"^([ \t]*\S+[ \t]+)\\?" + re.escape(spare) + r"([ \t]*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(register) + " (", text)
        if count != 1:
            sys.exit(f"equiv_job: {spare} is declared {count} times in {netlist_path}")
    return text, used | ties, renames, len(ties)


# ----------------------------------------------------------------------------
#  Registers renamed by an ECO
# ----------------------------------------------------------------------------

def apply_renames(text, path, netlist_path, stages):
    """The netlist with each listed flip-flop named as the patched RTL names
    its register, and the renames."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"equiv_job: cannot read the renames {path}: {error.strerror}")
    registers = kept_registers(stages)
    flops = {name.lstrip("\\") for _, name in FLOP_CELL.findall(text)}
    renames = {}
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "register"]:
                sys.exit(f"equiv_job: {path}:{number}: the header is not instance and register")
            header = fields
            continue
        if len(fields) != 2:
            sys.exit(f"equiv_job: {path}:{number}: {len(fields)} fields, not two")
        instance, register = fields
        if instance not in flops:
            sys.exit(f"equiv_job: {path}:{number}: {instance} is not a flip-flop of {netlist_path}")
        if register not in registers:
            sys.exit(f"equiv_job: {path}:{number}: {register} is not a register of the synthesis run in {stages}")
        if register in flops:
            sys.exit(f"equiv_job: {path}:{number}: {register} is already a flip-flop of {netlist_path}")
        renames[instance] = register
    if not renames:
        sys.exit(f"equiv_job: {path} lists no rename")
    for instance, register in renames.items():
        pattern = re.compile(r"^([ \t]*\S+[ \t]+)\\?" + re.escape(instance) + r"([ \t]*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(register) + " (", text)
        if count != 1:
            sys.exit(f"equiv_job: {instance} is declared {count} times in {netlist_path}")
    return text, renames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--stages", type=pathlib.Path, required=True)
    parser.add_argument("--spares", type=pathlib.Path, required=True, help="JSON of the spare report")
    parser.add_argument("--spare-prefix", help="default: the spare report's")
    parser.add_argument("--assignment", type=pathlib.Path, help="spare assignment of an ECO (TSV)")
    parser.add_argument("--base", action="store_true",
                        help="the netlist is the one before the ECO, which lacks the assignment's registers")
    parser.add_argument("--renames", type=pathlib.Path,
                        help="flip-flops of the layout whose registers the patched RTL names anew (TSV)")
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

    # The spare cells were placed after synthesis, so they leave the copy. An
    # ECO's used spares stay, with its flip-flops named after their registers,
    # and so do the tie cells that still hold their unused pins.
    count, prefix = spare_count(arguments.spares)
    if arguments.spare_prefix not in (None, prefix):
        sys.exit(f"equiv_job: the spare prefix {arguments.spare_prefix} differs from {prefix} of {arguments.spares}")
    if arguments.base and not arguments.assignment:
        sys.exit("equiv_job: --base needs the --assignment of the ECO")
    netlist_text = arguments.netlist.read_text()
    keep, renames, ties, absent = set(), {}, 0, frozenset()
    if arguments.assignment:
        rows = read_assignment(arguments.assignment)
        netlist_text, keep, renames, ties = apply_assignment(netlist_text, rows, arguments.assignment,
                                                             arguments.netlist, prefix, arguments.stages,
                                                             arguments.base)
        count -= len(keep)

    # Before the ECO the used flip-flops are tied. Named after their registers
    # they would hold them constant, and the search for a relation between
    # the registers then ran out of time without showing the difference, so
    # they leave with the other spares and their registers are left out.
    if arguments.base:
        absent = frozenset(renames.values())
        renames = {}
    register_renames = {}
    if arguments.renames:
        netlist_text, register_renames = apply_renames(netlist_text, arguments.renames, arguments.netlist,
                                                       arguments.stages)
        for instance, register in sorted(register_renames.items()):
            print(f"equiv_job: {instance} carries {register}")
    netlist_text, removed = remove_spares(netlist_text, prefix, keep)
    if removed != count:
        if arguments.assignment and not arguments.base:
            sys.exit(f"equiv_job: {removed} instances named {prefix}* removed from {arguments.netlist}, but the "
                     f"spare report {arguments.spares} less {len(rows)} used spares and {ties} kept tie cells "
                     f"leaves {count}")
        sys.exit(f"equiv_job: {removed} instances named {prefix}* removed from {arguments.netlist}, "
                 f"but the spare report {arguments.spares} counts {count}")
    if arguments.base:
        print(f"equiv_job: the netlist before the ECO lacks {len(absent)} registers of the assignment")
        for register in sorted(absent):
            print(f"equiv_job:   {register}")
    elif arguments.assignment:
        print(f"equiv_job: {len(rows)} used spares kept, {len(renames)} of them flip-flops named after their "
              f"registers, and {ties} tie cells that hold their other pins")
        for spare, register in sorted(renames.items()):
            print(f"equiv_job:   {spare} carries {register}")
    print(f"equiv_job: {removed} spare instances removed from the copy of the netlist")
    strip_scan_outputs(netlist_text, inputs / "net.v")
    check_same_synthesis(netlist_text, arguments.stages, absent)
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
    if renames:
        lines += ["", "# Spare flip-flops of the ECO, named after the registers that they carry:"]
        lines += [f"#   {spare:<16} {register}" for spare, register in sorted(renames.items())]
    if register_renames:
        lines += ["", "# Flip-flops of the layout whose registers the patched RTL names anew:"]
        lines += [f"#   {instance:<32} {register}" for instance, register in sorted(register_renames.items())]
    if absent:
        lines += ["", "# Registers of the ECO that this netlist, from before it, lacks:"]
        lines += [f"#   {register}" for register in sorted(absent)]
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
