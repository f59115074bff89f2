# ============================================================================
#  test_check_floorplan.py
#  The floorplan check fails on deliberately bad layouts
# ============================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED = ROOT / "build" / "flow" / "8_detail_place.def"
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(def_file, spec_file=ROOT / "doc" / "spec.rst"):
    return subprocess.run([sys.executable, str(CHECK), "--def", str(def_file),
                           "--settings", str(ROOT / "flow" / "settings.tcl"), "--spec", str(spec_file)],
                          capture_output=True, text=True, cwd=ROOT)


def placed_text():
    assert PLACED.exists(), "the placed DEF is missing: run make place first"
    return PLACED.read_text()


def test_placed_layout_passes():
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


def pin_place(text, name):
    match = re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    assert match, f"{name} is not placed in the DEF"
    return int(match.group(1)), int(match.group(2))


def move_pin(text, name, x, y):
    pin = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.S)
    moved, count = pin.subn(lambda match: f"{match.group(1)}{x} {y}{match.group(2)}", text, count=1)
    assert count == 1
    return moved


def swap_pins(text, first, second):
    first_place = pin_place(text, first)
    second_place = pin_place(text, second)
    text = move_pin(text, first, *second_place)
    return move_pin(text, second, *first_place)


def check_bad(tmp_path, name, text):
    bad_def = tmp_path / name
    bad_def.write_text(text)
    result = run_check(bad_def)
    assert result.returncode == 1
    return result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    # tri_valid belongs on the east edge; move it to the west
    text = placed_text()
    x, y = pin_place(text, "tri_valid")
    output = check_bad(tmp_path, "pin_west.def", move_pin(text, "tri_valid", 42, y))
    assert "FAIL tri_valid on the west edge, map east" in output


def test_swapped_bus_bits_fail(tmp_path):
    text = placed_text()
    third = pin_place(text, "tri_data[3]")[1] / 1000
    fourth = pin_place(text, "tri_data[4]")[1] / 1000
    output = check_bad(tmp_path, "bits_swapped.def", swap_pins(text, "tri_data[3]", "tri_data[4]"))
    assert f"FAIL tri_data[3] at {fourth:.3f} um, map {third:.3f} um" in output
    assert f"FAIL tri_data[4] at {third:.3f} um, map {fourth:.3f} um" in output


def test_pin_one_track_off_fails(tmp_path):
    # one M4 track is 0.048 um
    text = placed_text()
    x, y = pin_place(text, "idx_data[7]")
    output = check_bad(tmp_path, "track_off.def", move_pin(text, "idx_data[7]", x, y + 48))
    assert f"FAIL idx_data[7] at {(y + 48) / 1000:.3f} um, map {y / 1000:.3f} um" in output


def test_ready_inside_its_bus_fails(tmp_path):
    # vtx_ready takes the track of vtx_data[70], which moves to the ready pin's track
    text = placed_text()
    ready = pin_place(text, "vtx_ready")[1] / 1000
    bit = pin_place(text, "vtx_data[70]")[1] / 1000
    output = check_bad(tmp_path, "ready_in_bus.def", swap_pins(text, "vtx_ready", "vtx_data[70]"))
    assert f"FAIL vtx_ready at {bit:.3f} um, map {ready:.3f} um" in output
    assert f"FAIL vtx_data[70] at {ready:.3f} um, map {bit:.3f} um" in output


def test_pin_map_out_of_step_fails(tmp_path):
    # a Last that the pitch does not reach is a fault of the table
    spec = (ROOT / "doc" / "spec.rst").read_text()
    row = re.compile(r"^(   idx_data +west +M4 +95\.100 +)112\.956", re.M)
    bad, count = row.subn(lambda match: match.group(1) + "112.957", spec)
    assert count == 1
    bad_spec = tmp_path / "spec.rst"
    bad_spec.write_text(bad)
    result = run_check(PLACED, spec_file=bad_spec)
    assert result.returncode == 1
    assert "idx_data ends at 112.956 um by its pitch, not at its Last of 112.957 um" in result.stdout


def test_missing_pin_map_fails(tmp_path):
    bad_spec = tmp_path / "spec.rst"
    bad_spec.write_text((ROOT / "doc" / "spec.rst").read_text().replace(".. table:: Pin map", ".. table:: Pins"))
    result = run_check(PLACED, spec_file=bad_spec)
    assert result.returncode == 1
    assert "has no pin map table" in result.stdout


def test_sram_facing_away_fails(tmp_path):
    # the first SRAM of a pair must be FN, with its pins towards the channel
    text = placed_text()
    sram = re.compile(r"(- u_store\.u_clip_lo\.u_macro fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \) )FN")
    bad, count = sram.subn(lambda match: match.group(1) + "N", text, count=1)
    assert count == 1
    bad_def = tmp_path / "sram_turned.def"
    bad_def.write_text(bad)
    result = run_check(bad_def)
    assert result.returncode == 1
    assert "do not face each other" in result.stdout


# ----------------------------------------------------------------------------
#  Scan chain order
# ----------------------------------------------------------------------------

def restitched_by_place(text, chain):
    """The DEF with one chain stitched again by place alone, up and down bands of 10.8 um."""
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_floorplan import Checker, Layout

    layout = Layout(PLACED)
    checker = Checker(layout, {}, {}, None)
    members = []
    net = layout.net_of[("PIN", f"scan_in[{chain}]")]
    while True:
        reached = checker.follow(net, f"scan_out[{chain}]")
        if reached == "end":
            break
        assert reached is not None
        members.append(reached)
        net = layout.net_of[(reached, "QN")]

    band = 10.8
    def walk_key(name):
        x, y, _ = layout.components[name][1]
        row_band = int(y // band)
        return (row_band, -x if row_band % 2 else x)
    order = sorted(members, key=walk_key)
    assert order != members

    # every scan input and the scan output move to their new drivers
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    statements = text[start:end].split(";")
    index_of = {statement.split()[1]: i for i, statement in enumerate(statements) if statement.strip().startswith("-")}
    def move(terminal, old_net, new_net):
        old, new = index_of[old_net], index_of[new_net]
        assert terminal in statements[old]
        statements[old] = statements[old].replace(terminal, "", 1)
        name = new_net
        statements[new] = statements[new].replace(f"- {name} ", f"- {name} {terminal} ", 1)

    driver = layout.net_of[("PIN", f"scan_in[{chain}]")]
    for instance in order:
        move(f"( {instance} SI )", layout.net_of[(instance, "SI")], driver)
        driver = layout.net_of[(instance, "QN")]
    move(f"( PIN scan_out[{chain}] )", layout.net_of[("PIN", f"scan_out[{chain}]")], driver)
    return text[:start] + ";".join(statements) + text[end:]


def test_placed_chains_follow_the_branch_order():
    result = run_check(PLACED)
    assert re.search(r"^chain 1 on clk: \d+ flops, \d+ branches, \d+ crossings$", result.stdout, re.M)
    assert "crosses between clock branches" not in result.stdout


def test_chain_stitched_by_place_alone_fails(tmp_path):
    # chain 1 holds many branches, which a walk by place interleaves
    output = check_bad(tmp_path, "by_place.def", restitched_by_place(placed_text(), 1))
    assert re.search(r"FAIL chain 1 crosses between clock branches \d+ times, specified at most \d+", output)
    assert "not only where one chain ends and the next begins" in output
    assert "FAIL chain 0 " not in output


# ----------------------------------------------------------------------------
#  Spare flops
# ----------------------------------------------------------------------------

def spare_prefix():
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_floorplan import read_settings

    return read_settings(ROOT / "flow" / "settings.tcl")["spare_prefix"]


def test_spare_flops_stay_off_the_chains():
    result = run_check(PLACED)
    prefix = spare_prefix()
    assert re.search(r"^[1-9]\d* spare flops \(" + re.escape(prefix) + r"\*\) on no chain$", result.stdout, re.M)
    assert "scan flops are in no chain" not in result.stdout
    assert "spare flops are on a chain" not in result.stdout


def test_unchained_flop_without_the_prefix_fails(tmp_path):
    text = placed_text()
    flop = re.search(r"^    - (" + re.escape(spare_prefix()) + r"\w+) SDFH", text, re.M).group(1)
    output = check_bad(tmp_path, "loose_flop.def", re.sub(r"(?<=[ (])" + flop + r"(?= )", "u_loose_flop", text))
    assert "FAIL 1 scan flops are in no chain" in output
