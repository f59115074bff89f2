# ============================================================================
#  test_equiv_spares.py
#  The equivalence job removes the spare cells and checks their count
# ============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
JOB = ROOT / "tools" / "equiv_job.py"

NETLIST = """module top (clk,
    d,
    q,
    scan_out);
 input clk;
 input d;
 output q;
 output [7:0] scan_out;

 wire n1;
 wire spare_00_tie_a;
 wire spare_00_open;

 SDFHx1_ASAP7_75t_R \\u_reg.q$_DFF_  (.CLK(clk),
    .D(d),
    .QN(n1),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R u_inverter (.A(n1),
    .Y(q));
 TIELOx1_ASAP7_75t_R spare_00_tie_a (.L(spare_00_tie_a));
 INVx1_ASAP7_75t_R spare_00_inv_a (.A(spare_00_tie_a),
    .Y(spare_00_open));
 SDFHx1_ASAP7_75t_R spare_00_flop (.CLK(clk),
    .D(spare_00_tie_a),
    .SE(spare_00_tie_a),
    .SI(spare_00_tie_a));
endmodule
"""


def run_job(tmp_path, count, prefix="spare_"):
    inputs = tmp_path / "inputs"
    stages = inputs / "stages"
    stages.mkdir(parents=True, exist_ok=True)
    (stages / "ladder.txt").write_text("0\tkept\tu_reg.q$_DFF_\n")
    (inputs / "net.v").write_text(NETLIST)
    for name in ("ref.v", "ref.v.boxes", "ref.v.findings"):
        (inputs / name).write_text("")
    spares = inputs / "spares.json"
    spares.write_text(json.dumps({"spare_instances": count, "prefix": prefix}))
    command = [sys.executable, str(JOB), str(tmp_path / "job"), "--top", "top", "--netlist", str(inputs / "net.v"),
               "--reference", str(inputs / "ref.v"), "--stages", str(stages), "--spares", str(spares),
               str(inputs / "cells.lib")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_spares_removed_by_their_count(tmp_path):
    completed = run_job(tmp_path, 3)
    assert completed.returncode == 0, completed.stderr
    assert "3 spare instances removed" in completed.stdout

    # The tie net and the open output go with the spares, the clock stays.
    copy = (tmp_path / "job" / "in" / "net.v").read_text()
    assert "spare_" not in copy
    assert " wire n1;" in copy and ".CLK(clk)" in copy and " input clk;" in copy
    assert "wire [7:0] scan_out;" in copy
    assert (tmp_path / "job" / "job.yaml").exists()


def test_spare_count_that_disagrees_fails(tmp_path):
    completed = run_job(tmp_path, 4)
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: 3 instances named spare_* removed from "
                                        f"{tmp_path / 'inputs' / 'net.v'}, but the spare report "
                                        f"{tmp_path / 'inputs' / 'spares.json'} counts 4")
    assert not (tmp_path / "job" / "job.yaml").exists()


def test_spare_flop_left_in_fails(tmp_path):
    # A prefix that names none of them leaves the spare flop to the flop check.
    completed = run_job(tmp_path, 0, prefix="unused_")
    assert completed.returncode == 1
    assert "1 flip-flops only in the netlist, such as ['spare_00_flop']" in completed.stderr


def test_unreadable_spare_report_fails(tmp_path):
    run_job(tmp_path, 3)
    spares = tmp_path / "inputs" / "spares.json"
    spares.write_text('{"verdict": "FAIL"}')
    command = [sys.executable, str(JOB), str(tmp_path / "job"), "--top", "top",
               "--netlist", str(tmp_path / "inputs" / "net.v"), "--reference", str(tmp_path / "inputs" / "ref.v"),
               "--stages", str(tmp_path / "inputs" / "stages"), "--spares", str(spares), "cells.lib"]
    completed = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert completed.returncode == 1
    assert completed.stderr.startswith(f"equiv_job: cannot read the spare count and prefix of {spares}")
