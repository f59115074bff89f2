# ============================================================================
#  test_pin_edges.py
#  The pin edge check fails on deliberately bad abstracts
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
