# ============================================================================
#  test_hold_buffers.py
#  The hold buffer report fails on deliberately bad layouts
# ============================================================================

import functools
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_buffers.py"
FLOW = ROOT / os.environ.get("HOLD_FLOW_DIR", "build/flow")
POWER = ROOT / os.environ.get("HOLD_POWER", "build/signoff/full/power/instances.tsv")
DEFS = ["8_detail_place", "9_cts", "10_global_route", "11_hold_eco", "final"]
STAGES = ["9_cts", "10_global_route", "11_hold_eco"]


def run_check(flow, power=POWER, report=None):
    command = [sys.executable, str(SCRIPT), "--flow", str(flow), "--power", str(power)]
    if report:
        command += ["--report", str(report)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


@functools.lru_cache(maxsize=None)
def real_text(path):
    assert path.exists(), f"{path} is missing: run make signoff first"
    return path.read_text()


def def_text(name):
    return real_text(FLOW / f"{name}.def")


def hold_names(text):
    return set(re.findall(r"^ +- (hold\d+) \S+ [+;]", text, re.M))


def flow_copy(tmp_path, changed):
    """A flow folder of links to the real DEFs, with the changed ones written
    out and those changed to None left out."""
    flow = tmp_path / "flow"
    flow.mkdir()
    for name in DEFS:
        target = flow / f"{name}.def"
        if name not in changed:
            assert (FLOW / f"{name}.def").exists(), f"{FLOW / name}.def is missing: run make signoff first"
            target.symlink_to(FLOW / f"{name}.def")
        elif changed[name] is not None:
            target.write_text(changed[name])
    return flow


def check_bad(flow, power=POWER):
    result = run_check(flow, power)
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr[-2000:]
    assert result.stdout.count("\n") == 1 and result.stdout.startswith("hold_buffers: FAIL "), result.stdout
    return result.stdout.strip()


def with_count(text, section, change):
    """The DEF text with the declared size of a section moved by change."""
    header = re.compile(r"^(" + section + r") (\d+) ;", re.M)
    moved, count = header.subn(lambda match: f"{match.group(1)} {int(match.group(2)) + change} ;", text, count=1)
    assert count == 1
    return moved


def power_lines():
    lines = real_text(POWER).splitlines(keepends=True)
    assert lines and lines[0].startswith("instance\t")
    return lines


# ----------------------------------------------------------------------------
#  Finished layout
# ----------------------------------------------------------------------------

def test_finished_layout_passes(tmp_path):
    report = tmp_path / "hold_buffers.rpt"
    result = run_check(FLOW, report=report)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert report.read_text() == result.stdout

    # stage counts from the DEFs
    final = hold_names(def_text("final"))
    counts = []
    earlier = set()
    for stage in STAGES:
        names = hold_names(def_text(stage)) & final
        counts.append(len(names - earlier))
        earlier |= names
    assert not hold_names(def_text("8_detail_place")) & final
    counts.append(len(final))
    total_row = re.search(r"^Count .*?^total +([^\n]*)$", result.stdout, re.M | re.S).group(1)
    assert [int(value.replace(",", "")) for value in total_row.split()] == counts
    assert f"Total: {len(final):,} hold buffers" in result.stdout
    assert "The power figures are estimates." in result.stdout


# ----------------------------------------------------------------------------
#  Bad layouts
# ----------------------------------------------------------------------------

def test_missing_stage_def_fails(tmp_path):
    flow = flow_copy(tmp_path, {"10_global_route": None})
    assert check_bad(flow) == f"hold_buffers: FAIL missing file {flow / '10_global_route.def'}"


def test_unreadable_component_statement_fails(tmp_path):
    # hold buffer without master
    text = def_text("9_cts")
    statement = re.search(r"^    - (hold\d+) \S+ \+", text, re.M)
    bad = text[:statement.start()] + f"    - {statement.group(1)} +" + text[statement.end():]
    line = text.count("\n", 0, statement.start()) + 1
    output = check_bad(flow_copy(tmp_path, {"9_cts": bad}))
    assert f"9_cts.def:{line}: cannot read component statement" in output


def test_buffer_in_no_stage_fails(tmp_path):
    # last buffer of the hold eco
    name = max(hold_names(def_text("final")), key=lambda name: int(name[4:]))
    assert name not in hold_names(def_text("10_global_route"))
    text = def_text("11_hold_eco")
    bad, count = re.subn(r"^    - " + name + r" .*\n", "", text, count=1, flags=re.M)
    assert count == 1
    output = check_bad(flow_copy(tmp_path, {"11_hold_eco": with_count(bad, "COMPONENTS", -1)}))
    assert output == f"hold_buffers: FAIL {name} is in none of 9_cts.def, 10_global_route.def, 11_hold_eco.def"


def test_buffer_already_placed_fails(tmp_path):
    name = min(hold_names(def_text("final")), key=lambda name: int(name[4:]))
    text = def_text("8_detail_place")
    bad = text.replace("\nEND COMPONENTS", f"\n    - {name} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS", 1)
    output = check_bad(flow_copy(tmp_path, {"8_detail_place": with_count(bad, "COMPONENTS", 1)}))
    assert output == f"hold_buffers: FAIL {name} is already in 8_detail_place.def"


def test_cut_output_net_fails(tmp_path):
    # A buffer fed by another hold buffer would pass the fault upstream, so one
    # fed by none has the single load of its output net cut.
    text = def_text("final")
    fed = set()
    for line in re.findall(r"^    - \S+ \(.*\( hold\d+ Y \).*$", text, re.M):
        fed.update(re.findall(r"\( (hold\d+) A \)", line))
    pattern = re.compile(r"^(    - \S+ \( (hold\d+) Y \)) \( (?!hold\d+ )\S+ \S+ \)( \+ USE SIGNAL)$", re.M)
    cut = next(match for match in pattern.finditer(text) if match.group(2) not in fed)
    bad = text[:cut.start()] + cut.group(1) + cut.group(3) + text[cut.end():]
    output = check_bad(flow_copy(tmp_path, {"final": bad}))
    assert output == f"hold_buffers: FAIL {cut.group(2)} reaches no endpoint"


def test_unknown_master_fails(tmp_path):
    text = def_text("final")
    statement = re.search(r"^(    - (hold\d+) )BUFx2_ASAP7_75t_R ", text, re.M)
    bad = text[:statement.start()] + statement.group(1) + "BUFx2_ASAP7_75t_Q " + text[statement.end():]
    output = check_bad(flow_copy(tmp_path, {"final": bad}))
    assert output == f"hold_buffers: FAIL unknown master BUFx2_ASAP7_75t_Q of {statement.group(2)}"


def test_unread_net_statement_fails(tmp_path):
    # The layout reader passes over a net statement that does not open with a dash.
    text = def_text("final")
    statement = re.search(r"^    - (\S+ \( hold\d+ Y \))", text, re.M)
    bad = text[:statement.start()] + "    " + statement.group(1) + text[statement.end():]
    output = check_bad(flow_copy(tmp_path, {"final": bad}))
    declared = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    assert f"{declared - 1} of {declared} NETS statements read" in output


# ----------------------------------------------------------------------------
#  Bad power tables
# ----------------------------------------------------------------------------

def test_buffer_missing_from_power_table_fails(tmp_path):
    lines = power_lines()
    index = next(index for index, line in enumerate(lines) if re.match(r"hold\d+\t", line))
    name = lines[index].split("\t")[0]
    power = tmp_path / "instances.tsv"
    power.write_text("".join(lines[:index] + lines[index + 1:]))
    output = check_bad(FLOW, power)
    assert output == f"hold_buffers: FAIL hold buffer {name} is not in the power table {power}"


def test_unreadable_power_line_fails(tmp_path):
    lines = power_lines()
    index = next(index for index, line in enumerate(lines) if re.match(r"hold\d+\t", line))
    fields = lines[index].rstrip("\n").split("\t")
    lines[index] = "\t".join(fields[:5]) + "\n"
    power = tmp_path / "instances.tsv"
    power.write_text("".join(lines))
    output = check_bad(FLOW, power)
    assert f"instances.tsv:{index + 1}: cannot read line: {fields[0]}" in output


def test_power_table_of_another_cell_fails(tmp_path):
    lines = power_lines()
    index = next(index for index, line in enumerate(lines) if re.match(r"hold\d+\tBUFx2_ASAP7_75t_R\t", line))
    name = lines[index].split("\t")[0]
    lines[index] = lines[index].replace("BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", 1)
    power = tmp_path / "instances.tsv"
    power.write_text("".join(lines))
    output = check_bad(FLOW, power)
    assert output == (f"hold_buffers: FAIL the power table gives BUFx3_ASAP7_75t_R for {name}, "
                      "the layout BUFx2_ASAP7_75t_R")
