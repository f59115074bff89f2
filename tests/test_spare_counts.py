# ============================================================================
#  test_spare_counts.py
#  Scan, threshold-voltage and utilization checks with spare cells
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import read_settings  # noqa: E402

PREFIX = read_settings(ROOT / "flow" / "settings.tcl")["spare_prefix"]


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


# ----------------------------------------------------------------------------
#  Scan shift
# ----------------------------------------------------------------------------

def scan_netlist(spare_name):
    lines = ["module top (clk, hclk, rst_n, hresetn, scan_en, d, scan_in, scan_out);",
             " input clk;", " input hclk;", " input rst_n;", " input hresetn;", " input scan_en;", " input d;",
             " input [7:0] scan_in;", " output [7:0] scan_out;", f" wire {PREFIX}00_tie_a;"]
    for chain in range(8):
        clock = "hclk" if chain == 7 else "clk"
        lines.append(f" SDFHx1_ASAP7_75t_R u_reg{chain} (.CLK({clock}), .D(d), .QN(scan_out[{chain}]), "
                     f".SE(scan_en), .SI(scan_in[{chain}]));")
    tie = f"{PREFIX}00_tie_a"
    lines += [f" TIELOx1_ASAP7_75t_R {tie} (.L({tie}));",
              f" SDFHx1_ASAP7_75t_R {spare_name} (.CLK(clk), .D({tie}), .SE({tie}), .SI({tie}));",
              "endmodule"]
    return "\n".join(lines) + "\n"


def test_spare_flop_is_on_no_chain(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(scan_netlist(f"{PREFIX}00_flop"))
    result = run("scan_shift.py", netlist, "--build", tmp_path / "build")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"  9 scan flops, 8 on the traced chains, 1 spare flops ({PREFIX}*) on none" in result.stdout
    assert result.stdout.splitlines()[-1] == "scan_shift: PASS 8 chains shift (lengths 1, 1, 1, 1, 1, 1, 1, 1)"


def test_unchained_flop_without_the_prefix_fails(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(scan_netlist("u_loose"))
    result = run("scan_shift.py", netlist, "--build", tmp_path / "build")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "scan_shift: FAIL 1 scan flops on no chain, first u_loose"


# ----------------------------------------------------------------------------
#  Threshold-voltage share
# ----------------------------------------------------------------------------

def test_slvt_share_leaves_the_spares_out(tmp_path):
    # Three SLVT cells of ten are 30%; the two RVT spares would bring the
    # share to 25%, under the limit.
    cells = [("INVx1_ASAP7_75t_SL", f"u_slvt{index}") for index in range(3)]
    cells += [("INVx1_ASAP7_75t_R", f"u_rvt{index}") for index in range(7)]
    cells += [("INVx1_ASAP7_75t_R", f"{PREFIX}00_inv_{kind}") for kind in ("a", "b")]
    lines = ["module top (a, y);", " input a;", " output y;"]
    lines += [f" {master} {name} (.A(a), .Y(y));" for master, name in cells]
    netlist = tmp_path / "net.v"
    netlist.write_text("\n".join(lines + ["endmodule"]) + "\n")
    result = run("vt_share.py", netlist)
    assert result.returncode == 1
    assert f"10 standard cells, 2 spare cells ({PREFIX}*) and 0 macros not counted" in result.stdout
    assert "SLVT share with the spare cells counted 25.0%" in result.stdout
    assert result.stdout.splitlines()[-1] == "vt_share: FAIL SLVT share 30.0% over 28%"


# ----------------------------------------------------------------------------
#  Utilization
# ----------------------------------------------------------------------------

def small_def(names):
    """A 150 x 100 um die with one row of 100 sites (5.4 x 0.27 um) and an
    INVx1 (0.162 x 0.27 um) for each name."""
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 150000 100000 ) ;", "ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(names)} ;"]
    lines += [f"    - {name} INVx1_ASAP7_75t_R + PLACED ( {index * 162} 0 ) N ;" for index, name in enumerate(names)]
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN"]) + "\n"


def test_utilization_with_and_without_spares(tmp_path):
    start = tmp_path / "floorplan.def"
    start.write_text(small_def(["u_a", "u_b"]))
    placed = tmp_path / "placed.def"
    placed.write_text(small_def(["u_a", "u_b", f"{PREFIX}00_inv_a"]))
    result = run("utilization.py", placed, "--start", start)
    assert result.returncode == 0, result.stdout + result.stderr

    # three cells of 0.04374 um2 in 1.458 um2, two without the spare
    lines = result.stdout.splitlines()
    assert f"  of which spare cells          0.0 um2, 1 cells ({PREFIX}*)" in lines
    assert "  without spare cells          6.0%" in lines
    assert lines[-1] == ("utilization: PASS aspect 1.5000 (+0.00%), utilization 9.0% from 9.0% at the floorplan, "
                         "6.0% from 6.0% without the 1 spare cells")
