# ============================================================================
#  test_pin_edges.py
#  The LEF pin check fails on deliberately bad abstracts
# ============================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ABSTRACT = ROOT / "build" / "views" / "pevensey_clip.lef"
CHECK = ROOT / "views_check" / "pin_edges.py"


def run_check(lef_file, spec_file=ROOT / "doc" / "spec.rst"):
    return subprocess.run([sys.executable, str(CHECK), "--lef", str(lef_file), "--spec", str(spec_file),
                           "--rtl", str(ROOT / "rtl" / "pevensey_clip.sv")],
                          capture_output=True, text=True, cwd=ROOT)


def abstract_text():
    assert ABSTRACT.exists(), "the LEF abstract is missing: run make views first"
    return ABSTRACT.read_text()


def test_abstract_passes():
    result = run_check(ABSTRACT)
    assert result.returncode == 0, result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    # tri_valid belongs on the east edge; move its shape to the west
    pin = re.compile(r"(PIN tri_valid\b.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)

    def to_west(match):
        width = float(match.group(4)) - float(match.group(2))
        return f"{match.group(1)}0 {match.group(3)} {width:g} {match.group(5)}"

    bad, count = pin.subn(to_west, abstract_text(), count=1)
    assert count == 1
    bad_lef = tmp_path / "tri_valid_west.lef"
    bad_lef.write_text(bad)
    result = run_check(bad_lef)
    assert result.returncode == 1
    assert "tri_valid: tri_valid on west, not east" in result.stdout


def test_clock_away_from_corner_fails(tmp_path):
    # clk must stay within reach of the south-west corner
    pin = re.compile(r"(PIN clk\b.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)
    bad, count = pin.subn(lambda match: f"{match.group(1)}60 {match.group(3)} 60.024 {match.group(5)}",
                          abstract_text(), count=1)
    assert count == 1
    bad_lef = tmp_path / "clk_middle.lef"
    bad_lef.write_text(bad)
    result = run_check(bad_lef)
    assert result.returncode == 1
    assert "clk: clk on south, not SW corner" in result.stdout


def pin_rect(text, name):
    match = re.search(r"PIN " + re.escape(name) + r"\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+)", text, re.S)
    assert match, f"{name} has no shape in the LEF"
    return tuple(float(value) for value in match.groups())


def set_rect(text, name, rect):
    pin = re.compile(r"(PIN " + re.escape(name) + r"\n.*?RECT\s+)\S+ \S+ \S+ \S+", re.S)
    moved, count = pin.subn(lambda match: match.group(1) + " ".join(f"{value:.3f}" for value in rect), text, count=1)
    assert count == 1
    return moved


def swap_pins(text, first, second):
    first_rect = pin_rect(text, first)
    second_rect = pin_rect(text, second)
    return set_rect(set_rect(text, first, second_rect), second, first_rect)


def check_bad(tmp_path, name, text):
    bad_lef = tmp_path / name
    bad_lef.write_text(text)
    result = run_check(bad_lef)
    assert result.returncode == 1
    return result.stdout


def centre_y(rect):
    return (rect[1] + rect[3]) / 2


def test_swapped_bus_bits_fail(tmp_path):
    text = abstract_text()
    third = centre_y(pin_rect(text, "tri_data[3]"))
    fourth = centre_y(pin_rect(text, "tri_data[4]"))
    output = check_bad(tmp_path, "bits_swapped.lef", swap_pins(text, "tri_data[3]", "tri_data[4]"))
    assert f"tri_data[3] at {fourth:.3f} um, map {third:.3f} um" in output
    assert f"tri_data[4] at {third:.3f} um, map {fourth:.3f} um" in output
    assert "FAIL  pin map: 2 faults against" in output


def test_pin_one_track_off_fails(tmp_path):
    # one M4 track is 0.048 um
    text = abstract_text()
    x0, y0, x1, y1 = pin_rect(text, "idx_data[7]")
    output = check_bad(tmp_path, "track_off.lef", set_rect(text, "idx_data[7]", (x0, y0 + 0.048, x1, y1 + 0.048)))
    centre = (y0 + y1) / 2
    assert f"idx_data[7] at {centre + 0.048:.3f} um, map {centre:.3f} um" in output
    assert "FAIL  pin map: 1 fault against" in output


def test_ready_inside_its_bus_fails(tmp_path):
    # vtx_ready takes the track of vtx_data[70], which moves to the ready pin's track
    text = abstract_text()
    ready = centre_y(pin_rect(text, "vtx_ready"))
    bit = centre_y(pin_rect(text, "vtx_data[70]"))
    output = check_bad(tmp_path, "ready_in_bus.lef", swap_pins(text, "vtx_ready", "vtx_data[70]"))
    assert f"vtx_ready at {bit:.3f} um, map {ready:.3f} um" in output
    assert f"vtx_data[70] at {ready:.3f} um, map {bit:.3f} um" in output


def test_pin_on_wrong_layer_fails(tmp_path):
    bad, count = re.subn(r"(PIN hresp\n.*?LAYER )M5", r"\1M6", abstract_text(), count=1, flags=re.S)
    assert count == 1
    output = check_bad(tmp_path, "hresp_m6.lef", bad)
    assert "hresp on M6, map M5" in output


def test_missing_port_fails(tmp_path):
    bad, count = re.subn(r"  PIN hresp\b.*?END hresp\n", "", abstract_text(), flags=re.S)
    assert count == 1
    bad_lef = tmp_path / "no_hresp.lef"
    bad_lef.write_text(bad)
    result = run_check(bad_lef)
    assert result.returncode == 1
    assert "hresp is in the specification but not in the LEF" in result.stdout


def test_missing_inputs_fail(tmp_path):
    result = run_check(tmp_path / "none.lef")
    assert result.returncode == 1
    result = run_check(ABSTRACT, spec_file=tmp_path / "none.rst")
    assert result.returncode == 1
