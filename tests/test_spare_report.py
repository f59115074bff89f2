# ============================================================================
#  test_spare_report.py
#  The spare report on small layouts, good and faulty
# ============================================================================

import copy
import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_report.py"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                             "fakeregfile_64x64.lef")]
LIBERTY = [PLATFORM / "lib" / "NLDM" / name for name in ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                                                         "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                                         "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]

KINDS = {
    "inv_a": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "buf_a": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
TIE = "TIELOx1_ASAP7_75t_R"
INPUTS = {"inv_a": ["A"], "nand2": ["A", "B"], "buf_a": ["A"], "flop": ["D", "SE", "SI"]}

# At a tie fanout of 4, the flop's three inputs need a second tie.
TIE_OF = {"inv_a": "tie_a", "nand2": "tie_a", "buf_a": "tie_a", "flop": "tie_b"}

# Slope of INVx1_ASAP7_75t_R at SS from its cell_rise table, the worst arc:
# (47.7034 - 20.0288) ps / (5.76 - 1.44) fF at an input slew of 20 ps
INVERTER_SLOPE = (47.7034 - 20.0288) / (5.76 - 1.44)


def settings_text(columns=2, rows=1, fanout=4):
    cells = "\n".join(f"    {kind:<7} {master}" for kind, master in KINDS.items())
    return (f"set sram_halo 1.08\nset scan_chains {{ 0 clk 1 hclk }}\n"
            f"set spare_prefix  spare_\nset spare_columns {columns}\nset spare_rows    {rows}\n"
            f"set spare_cells {{\n{cells}\n}}\nset spare_tie_cell {TIE}\nset spare_tie_fanout {fanout}\n")


# ----------------------------------------------------------------------------
#  Layouts
# ----------------------------------------------------------------------------

def um(value):
    return round(value * 1000)


def good_layout(status="PLACED"):
    """Two clusters at (20, 20) and (70, 20) um in rows of 100 x 59.94 um, a
    few cells near each, and a tap, filler, decap and SRAM where a spare would
    be too far for them."""
    components = {}
    nets = {"clk": [("PIN", "clk"), ("clkbuf", "A")], "clknet": [("clkbuf", "Y"), ("u_reg", "CLK")],
            "n_a": [("u_cell_0", "Y"), ("u_cell_1", "A")]}
    for cluster, left in (("spare_00", 20.0), ("spare_01", 70.0)):
        for tie, offset in (("tie_a", 0.0), ("tie_b", 0.5)):
            components[f"{cluster}_{tie}"] = [TIE, status, um(left + offset), um(20), "N"]
            nets[f"{cluster}_low_{tie[-1]}"] = [(f"{cluster}_{tie}", "L")]
        for index, kind in enumerate(KINDS, 1):
            name = f"{cluster}_{kind}"
            components[name] = [KINDS[kind], status, um(left + 2 * index), um(20), "N"]
            nets[f"{cluster}_low_{TIE_OF[kind][-1]}"] += [(name, pin) for pin in INPUTS[kind]]
        nets["clknet"].append((f"{cluster}_flop", "CLK"))
    nets["spare_00_nand2_open"] = [("spare_00_nand2", "Y")]

    # Inverters keep the inverter spares' own centre offsets, so their
    # distances are those of the origins: 12, 13, 12, 14 and 10 um.
    for index, (x, y) in enumerate([(14, 16), (30, 25), (64, 24), (80, 14), (24, 12)]):
        components[f"u_cell_{index}"] = ["INVx1_ASAP7_75t_R", "PLACED", um(x), um(y), "FS"]
    components["clkbuf"] = ["BUFx4_ASAP7_75t_R", "PLACED", um(24), um(13), "N"]
    components["u_reg"] = ["SDFHx1_ASAP7_75t_R", "PLACED", um(26), um(14), "N"]
    components["tap"] = ["TAPCELL_ASAP7_75t_R", "FIXED", um(47), um(35), "N"]
    components["filler"] = ["FILLER_ASAP7_75t_R", "PLACED", um(47), um(30), "N"]
    components["decap"] = ["DECAPx1_ASAP7_75t_R", "PLACED", um(47), um(32), "N"]
    components["u_sram"] = ["fakeregfile_64x64", "FIXED", um(40), um(0), "N"]
    return {"components": components, "nets": nets}


def eco_layout():
    """The good layout after an ECO: spare_00_inv_a stands between u_cell_0
    and u_cell_1, and spare_01_flop takes n_a and drives u_cell_3."""
    layout = good_layout()
    nets = layout["nets"]
    nets["spare_00_low_a"].remove(("spare_00_inv_a", "A"))
    nets["n_a"] = [("u_cell_0", "Y"), ("spare_00_inv_a", "A"), ("spare_01_flop", "D")]
    nets["eco2_inverted"] = [("spare_00_inv_a", "Y"), ("u_cell_1", "A")]
    nets["spare_01_low_b"].remove(("spare_01_flop", "D"))
    nets["eco2_held"] = [("spare_01_flop", "QN"), ("u_cell_3", "A")]
    return layout


USED = [("keep_inverter", "inv_a", "spare_00_inv_a", KINDS["inv_a"], "-"),
        ("keep_flop", "flop", "spare_01_flop", KINDS["flop"], "u_keep.q$_DFF_")]


def used_text(rows):
    lines = ["# used spares", "gate\tkind\tspare\tcell\tx_um\ty_um\tdistance_um\tcost_ps\tregister"]
    lines += [f"{gate}\t{kind}\t{spare}\t{cell}\t20.000\t20.000\t5.000\t6.00\t{register}"
              for gate, kind, spare, cell, register in rows]
    return "\n".join(lines) + "\n"


def fixed(layout):
    changed = copy.deepcopy(layout)
    for name, entry in changed["components"].items():
        if name.startswith("spare_"):
            entry[1] = "FIXED"
    return changed


def def_text(layout):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 60000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 222 STEP 54 270 ;",
             f"COMPONENTS {len(layout['components'])} ;"]
    for name, (master, status, x, y, orientation) in layout["components"].items():
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", f"NETS {len(layout['nets'])} ;"]
    for name, terminals in layout["nets"].items():
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in terminals)
        lines.append(f"    - {name} {pins} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_report(tmp_path, layout, reference=None, settings=None, floor=54.1, lefs=LEFS, liberty=LIBERTY,
               def_path=None, used=None):
    if def_path is None:
        def_path = tmp_path / "stage.def"
        def_path.write_text(def_text(layout))
    if settings is None:
        settings = tmp_path / "settings.tcl"
        settings.write_text(settings_text())
    report, result = tmp_path / "spares.rpt", tmp_path / "spares.json"
    command = [sys.executable, str(SCRIPT), "--def", str(def_path), "--settings", str(settings),
               "--lef", *map(str, lefs), "--liberty", *map(str, liberty), "--setup-floor", str(floor),
               "--report", str(report), "--json", str(result)]
    if reference is not None:
        reference_path = tmp_path / "reference.def"
        reference_path.write_text(def_text(reference))
        command += ["--reference", str(reference_path)]
    if used is not None:
        used_path = tmp_path / "used.tsv"
        used_path.write_text(used_text(used))
        command += ["--used", str(used_path)]
    completed = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert not completed.stderr, completed.stderr
    return completed, json.loads(result.read_text())


def failures_of(completed):
    assert completed.returncode == 1, completed.stdout
    lines = completed.stdout.splitlines()
    assert lines[-1].startswith("spare_report: FAIL "), lines[-1]
    return [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]


# ----------------------------------------------------------------------------
#  Good layout
# ----------------------------------------------------------------------------

def test_good_layout_passes(tmp_path):
    completed, result = run_report(tmp_path, good_layout())
    assert completed.returncode == 0, completed.stdout
    assert completed.stdout.splitlines()[-1] == "spare_report: PASS 2 clusters, 12 spare instances"
    assert (result["clusters"], result["expected_clusters"], result["spare_instances"]) == (2, 2, 12)
    assert (result["gates"], result["flops"], result["ties"]) == (6, 2, 4)
    assert result["stage"] == "stage" and result["failures"] == [] and result["verdict"] == "PASS"

    # seven cells, the tap, filler, decap and SRAM left out
    assert result["cells_measured"] == 7
    inverter = result["kinds"]["inv_a"]
    assert inverter["worst_um"] == pytest.approx(14.0)
    assert inverter["p95_um"] == pytest.approx(14.0)
    assert inverter["slope_ps_per_ff"] == pytest.approx(INVERTER_SLOPE, rel=1e-6)

    wire = result["wire"]
    resistance, capacitance = wire["r_kohm_per_um"], wire["c_ff_per_um"]
    assert (resistance, capacitance) == (0.0323151, 0.173323)
    cost = INVERTER_SLOPE * capacitance * 14 + 0.5 * resistance * capacitance * 14 ** 2
    assert inverter["cost_ps"] == pytest.approx(cost)
    assert result["budget_ps"] == pytest.approx(27.05)

    clusters = {row["cluster"]: row for row in result["cluster_list"]}
    assert clusters["spare_00"]["lower_left_um"] == pytest.approx([20.0, 20.0])
    assert clusters["spare_00"]["tie_nets"] == {"spare_00_low_a": 4, "spare_00_low_b": 3}
    assert clusters["spare_01"]["flop_clocks"] == ["clk"]
    assert clusters["spare_01"]["cells"]["flop"] == "SDFHx1_ASAP7_75t_R"


def test_fixed_layout_against_itself_passes(tmp_path):
    layout = fixed(good_layout())
    completed, _ = run_report(tmp_path, layout, reference=layout)
    assert completed.returncode == 0, completed.stdout


# ----------------------------------------------------------------------------
#  Faults
# ----------------------------------------------------------------------------

def test_moved_spare_fails(tmp_path):
    reference = fixed(good_layout())
    layout = copy.deepcopy(reference)
    layout["components"]["spare_00_inv_a"][2] += 54
    layout["components"]["spare_01_nand2"][4] = "FS"
    layout["components"]["spare_01_buf_a"][1] = "PLACED"
    completed, result = run_report(tmp_path, layout, reference=reference)
    assert failures_of(completed) == [
        "spare_00_inv_a moved from (22.000, 20.000) N to (22.054, 20.000) N",
        "spare_01_buf_a is PLACED, not FIXED",
        "spare_01_nand2 moved from (74.000, 20.000) N to (74.000, 20.000) FS",
    ]
    assert result["verdict"] == "FAIL" and len(result["failures"]) == 3


def test_untied_input_fails(tmp_path):
    layout = good_layout()
    layout["nets"]["spare_01_low_a"].remove(("spare_01_nand2", "B"))
    layout["nets"]["n_a"].append(("spare_01_nand2", "B"))
    layout["nets"]["spare_00_low_b"].append(("u_cell_4", "A"))
    completed, _ = run_report(tmp_path, layout)
    assert failures_of(completed) == [
        "spare_00_low_b reaches u_cell_4/A, which is not an input of spare_00 or its tie cell (untied)",
        "spare_01_nand2/B is on n_a, not on a tie net of spare_01 (untied)",
    ]


def test_tie_over_its_fanout_fails(tmp_path):
    settings = tmp_path / "fanout.tcl"
    settings.write_text(settings_text(fanout=3))
    completed, _ = run_report(tmp_path, good_layout(), settings=settings)
    assert failures_of(completed) == ["spare_00_low_a drives 4 pins, more than the tie fanout of 3",
                                      "spare_01_low_a drives 4 pins, more than the tie fanout of 3"]


def test_resized_spare_fails(tmp_path):
    layout = good_layout()
    layout["components"]["spare_00_nand2"][0] = "NAND2x2_ASAP7_75t_R"
    completed, _ = run_report(tmp_path, layout)
    assert failures_of(completed) == [
        "spare_00_nand2 is NAND2x2_ASAP7_75t_R, the settings give NAND2x1_ASAP7_75t_R (resized)"]


def test_loaded_output_fails(tmp_path):
    layout = good_layout()
    layout["nets"]["n_a"].remove(("u_cell_1", "A"))
    layout["nets"]["n_b"] = [("spare_00_inv_a", "Y"), ("u_cell_1", "A")]
    completed, _ = run_report(tmp_path, layout)
    assert failures_of(completed) == ["spare_00_inv_a/Y is on n_b with 1 other pin, such as u_cell_1/A (loaded)"]


def test_layout_without_spares_fails(tmp_path):
    # The project's own settings give the prefix.
    layout = good_layout()
    layout["components"] = {name: entry for name, entry in layout["components"].items()
                            if not name.startswith("spare_")}
    layout["nets"] = {name: [terminal for terminal in terminals if not terminal[0].startswith("spare_")]
                      for name, terminals in layout["nets"].items() if not name.startswith("spare_")}
    completed, result = run_report(tmp_path, layout, settings=ROOT / "flow" / "settings.tcl")
    assert failures_of(completed) == ["no spare cells: no component is named spare_*"]
    assert result["spare_instances"] == 0


def test_cluster_count_and_missing_kind_fail(tmp_path):
    # The lower of two grid rows lies within the SRAM's height, which leaves it
    # one column west of the SRAM and no channel, so the grid gives three.
    settings = tmp_path / "two_rows.tcl"
    settings.write_text(settings_text(rows=2))
    layout = good_layout()
    del layout["components"]["spare_01_buf_a"]
    layout["nets"]["spare_01_low_a"].remove(("spare_01_buf_a", "A"))
    completed, result = run_report(tmp_path, layout, settings=settings)
    assert (result["expected_clusters"], result["spare_instances"]) == (3, 11)

    # The cells beside spare_01 are then 60 um from the nearest buffer.
    failures = failures_of(completed)
    assert failures[:2] == ["2 clusters, the grid of the settings gives 3", "spare_01 has no buf_a (BUFx2_ASAP7_75t_R)"]
    assert failures[2:] == [f"buf_a (BUFx2_ASAP7_75t_R): {result['kinds']['buf_a']['cost_ps']:.1f} ps at the worst "
                            "distance of 59.9 um, over the budget of 27.05 ps"]


def test_cost_over_budget_fails(tmp_path):
    # 25 + 18 um from the nearest inverter spare
    layout = good_layout()
    layout["components"]["u_far"] = ["INVx1_ASAP7_75t_R", "PLACED", um(47), um(38), "N"]
    completed, result = run_report(tmp_path, layout)
    inverter = result["kinds"]["inv_a"]
    assert inverter["worst_um"] == pytest.approx(43.0)
    assert (f"inv_a (INVx1_ASAP7_75t_R): {inverter['cost_ps']:.1f} ps at the worst distance of 43.0 um, "
            "over the budget of 27.05 ps") in failures_of(completed)


def test_flop_clock_faults_fail(tmp_path):
    layout = good_layout()
    layout["nets"]["clknet"].remove(("spare_00_flop", "CLK"))
    layout["nets"]["clknet"].remove(("spare_01_flop", "CLK"))
    layout["nets"]["spare_00_low_b"].append(("spare_00_flop", "CLK"))
    layout["components"]["icg"] = ["ICGx1_ASAP7_75t_R", "PLACED", um(72), um(22), "N"]
    layout["nets"]["clknet"].append(("icg", "CLK"))
    layout["nets"]["gated"] = [("icg", "GCLK"), ("spare_01_flop", "CLK")]
    completed, _ = run_report(tmp_path, layout)
    assert failures_of(completed) == [
        "spare_00_low_b reaches spare_00_flop/CLK, which is not an input of spare_00 or its tie cell (untied)",
        "spare_00_flop/CLK is on the tie net spare_00_low_b",
        "spare_01_flop/CLK is behind the clock gate icg (ICGx1_ASAP7_75t_R)",
    ]

    del layout["nets"]["gated"]
    completed, _ = run_report(tmp_path, layout)
    assert "spare_01_flop/CLK is open" in failures_of(completed)


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

def test_unreadable_def_line_fails(tmp_path):
    text = def_text(good_layout())
    bad = text.replace("    - u_reg SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 26000 14000 ) N ;",
                       "    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 26000 14000 N ;")
    assert bad != text
    def_path = tmp_path / "bad.def"
    def_path.write_text(bad)
    line = bad.splitlines().index("    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 26000 14000 N ;") + 1
    completed, result = run_report(tmp_path, None, def_path=def_path)
    assert failures_of(completed) == [f"{def_path}:{line}: cannot read the place of u_reg"]
    assert result["verdict"] == "FAIL" and "spare_instances" not in result


def test_unreadable_lef_and_liberty_fail(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO EXTRA_CELL\n  CLASS CORE ;\n  SIZE 0.5 0.27 ;\nEND EXTRA_CELL\n")
    completed, _ = run_report(tmp_path, good_layout(), lefs=LEFS + [lef])
    assert failures_of(completed) == [f"{lef}:3: cannot read 'SIZE 0.5 0.27 ;'"]

    liberty = tmp_path / "cells.lib"
    liberty.write_text('library (small) {\n  time_unit : "1ps";\n  capacitive_load_unit (1,ff);\n'
                       '  cell (INVx1_ASAP7_75t_R) {\n    pin (Y) {\n      direction output;\n    }\n  }\n}\n')
    completed, _ = run_report(tmp_path, good_layout(), liberty=[liberty] + LIBERTY)
    assert failures_of(completed) == [f"{liberty}, cell INVx1_ASAP7_75t_R: cannot read 'direction' in group pin"]


def test_missing_file_fails(tmp_path):
    missing = tmp_path / "none.def"
    completed, _ = run_report(tmp_path, None, def_path=missing)
    assert failures_of(completed) == [f"missing file {missing}"]


# ----------------------------------------------------------------------------
#  Used spares of an ECO
# ----------------------------------------------------------------------------

def test_used_spares_pass_with_reach_to_free_spares(tmp_path):
    reference = fixed(good_layout())
    completed, result = run_report(tmp_path, fixed(eco_layout()), reference=reference, used=USED)
    assert completed.returncode == 0, completed.stdout
    assert completed.stdout.splitlines()[-1] == "spare_report: PASS 2 clusters, 12 spare instances, 2 of them used"
    assert result["used"] == ["spare_00_inv_a", "spare_01_flop"]
    assert result["budget_judged"] is False

    # The used spares are measured as cells, and spare_01_inv_a is the only
    # free inverter: u_cell_0 at (14, 16) um is 62 um from it, where the
    # good layout's worst was 14 um.
    assert result["cells_measured"] == 9
    inverter = result["kinds"]["inv_a"]
    assert (inverter["count"], inverter["used"]) == (1, 1)
    assert inverter["worst_um"] == pytest.approx(62.0)
    assert (result["kinds"]["nand2"]["count"], result["kinds"]["nand2"]["used"]) == (2, 0)

    # Listed, not failed
    beyond = result["beyond_budget"]["inv_a"]
    assert beyond["cells"] == inverter["beyond_budget"] == 6
    assert [cell["cell"] for cell in beyond["worst"]] == ["u_cell_0", "u_cell_4", "clkbuf", "u_reg", "spare_00_inv_a"]
    assert [beyond["worst"][index]["distance_um"] for index in (0, 1, 4)] == pytest.approx([62.0, 56.0, 50.0])
    assert beyond["worst"][0]["cost_ps"] == pytest.approx(inverter["cost_ps"], abs=0.01)
    report = (tmp_path / "spares.rpt").read_text()
    assert f"  inv_a         6 cells, worst u_cell_0 62.0 um {inverter['cost_ps']:.1f} ps, u_cell_4 56.0 um" in report


def test_used_spare_missing_from_the_list_fails(tmp_path):
    completed, _ = run_report(tmp_path, eco_layout(), used=USED[:1])
    assert failures_of(completed) == [
        "spare_01_flop/D is on n_a, not on a tie net of spare_01 (untied, not in the used list)",
        "spare_01_flop/QN is on eco2_held with 1 other pin, such as u_cell_3/A (loaded, not in the used list)",
    ]


def test_listed_spare_left_tied_fails(tmp_path):
    completed, _ = run_report(tmp_path, good_layout(), used=USED)
    assert failures_of(completed) == [
        "spare_00_inv_a is in the used list, but every input is still on a tie net of spare_00 (left tied)",
        "spare_00_inv_a is in the used list, but its output Y drives nothing (left tied)",
        "spare_01_flop is in the used list, but every input is still on a tie net of spare_01 (left tied)",
        "spare_01_flop is in the used list, but its output QN drives nothing (left tied)",
    ]

    # loaded, with its input still on the tie
    layout = eco_layout()
    layout["nets"]["n_a"].remove(("spare_00_inv_a", "A"))
    layout["nets"]["spare_00_low_a"].append(("spare_00_inv_a", "A"))
    completed, _ = run_report(tmp_path, layout, used=USED)
    assert failures_of(completed) == [
        "spare_00_inv_a is in the used list, but every input is still on a tie net of spare_00 (left tied)"]


def test_used_list_naming_other_cells_fails(tmp_path):
    rows = USED + [("extra", "inv_a", "spare_02_inv_a", KINDS["inv_a"], "-"),
                   ("constant", "tie_a", "spare_01_tie_a", TIE, "-"),
                   ("wrong", "nand2", "spare_01_nand2", "NAND2x2_ASAP7_75t_R", "-")]
    completed, _ = run_report(tmp_path, eco_layout(), used=rows)
    used_path = tmp_path / "used.tsv"
    assert failures_of(completed) == [
        f"{used_path}:7: spare_01_nand2 is nand2 (NAND2x1_ASAP7_75t_R), the used list gives nand2 "
        "(NAND2x2_ASAP7_75t_R)",
        "spare_01_nand2 is in the used list, but every input is still on a tie net of spare_01 (left tied)",
        "spare_01_nand2 is in the used list, but its output Y drives nothing (left tied)",
        f"{used_path}:6: spare_01_tie_a is a tie cell, not a spare to use",
        f"{used_path}:5: spare_02_inv_a is not a spare cell of the layout",
    ]
