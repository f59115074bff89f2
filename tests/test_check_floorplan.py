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


def run_check(def_file):
    return subprocess.run([sys.executable, str(CHECK), "--def", str(def_file),
                           "--settings", str(ROOT / "flow" / "settings.tcl")],
                          capture_output=True, text=True, cwd=ROOT)


def placed_text():
    assert PLACED.exists(), "the placed DEF is missing: run make place first"
    return PLACED.read_text()


def test_placed_layout_passes():
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    # tri_valid belongs on the east edge; move it to the west
    text = placed_text()
    pin = re.compile(r"(- tri_valid \+ NET tri_valid .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )(\w+)", re.S)
    bad, count = pin.subn(lambda match: match.group(1) + "24" + match.group(3) + "E", text, count=1)
    assert count == 1
    bad_def = tmp_path / "pin_west.def"
    bad_def.write_text(bad)
    result = run_check(bad_def)
    assert result.returncode == 1
    assert "tri_valid on the west edge" in result.stdout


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
