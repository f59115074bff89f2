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


def run_job(tmp_path, count, prefix="spare_", netlist=NETLIST, registers=("u_reg.q$_DFF_",), assignment=None,
            extra=()):
    inputs = tmp_path / "inputs"
    stages = inputs / "stages"
    stages.mkdir(parents=True, exist_ok=True)
    (stages / "ladder.txt").write_text("".join(f"0\tkept\t{register}\n" for register in registers))
    (inputs / "net.v").write_text(netlist)
    for name in ("ref.v", "ref.v.boxes", "ref.v.findings"):
        (inputs / name).write_text("")
    spares = inputs / "spares.json"
    spares.write_text(json.dumps({"spare_instances": count, "prefix": prefix}))
    command = [sys.executable, str(JOB), str(tmp_path / "job"), "--top", "top", "--netlist", str(inputs / "net.v"),
               "--reference", str(inputs / "ref.v"), "--stages", str(stages), "--spares", str(spares),
               str(inputs / "cells.lib")]
    if assignment is not None:
        (inputs / "assignment.tsv").write_text(assignment_text(assignment))
        command += ["--assignment", str(inputs / "assignment.tsv")]
    return subprocess.run(command + list(extra), capture_output=True, text=True, cwd=ROOT)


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


# ----------------------------------------------------------------------------
#  ECO netlist on spares
# ----------------------------------------------------------------------------

# The ECO uses spare_00_flop for a new register and spare_01_ao22 behind it.
# The flop's SE and SI and the AO22's B2 keep their ties.
ECO_NETLIST = """module top (clk,
    d,
    q,
    q2,
    scan_out);
 input clk;
 input d;
 output q;
 output q2;
 output [7:0] scan_out;

 wire n1;
 wire eco2_keep;
 wire spare_00_low_a;
 wire spare_00_low_b;
 wire spare_01_low_a;

 SDFHx1_ASAP7_75t_R \\u_reg.q$_DFF_  (.CLK(clk),
    .D(d),
    .QN(n1),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R u_inverter (.A(n1),
    .Y(q));
 TIELOx1_ASAP7_75t_R spare_00_tie_a (.L(spare_00_low_a));
 TIELOx1_ASAP7_75t_R spare_00_tie_b (.L(spare_00_low_b));
 INVx1_ASAP7_75t_R spare_00_inv_a (.A(spare_00_low_a));
 SDFHx1_ASAP7_75t_R spare_00_flop (.CLK(clk),
    .D(n1),
    .QN(eco2_keep),
    .SE(spare_00_low_b),
    .SI(spare_00_low_b));
 TIELOx1_ASAP7_75t_R spare_01_tie_a (.L(spare_01_low_a));
 AO22x1_ASAP7_75t_R spare_01_ao22 (.A1(eco2_keep),
    .A2(d),
    .B1(n1),
    .B2(spare_01_low_a),
    .Y(q2));
 SDFHx1_ASAP7_75t_R spare_01_flop (.CLK(clk),
    .D(spare_01_low_a),
    .SE(spare_01_low_a),
    .SI(spare_01_low_a));
endmodule
"""

# The same spares before the ECO, every input tied and every output open
BASE_NETLIST = (ECO_NETLIST
                .replace(".D(n1),\n    .QN(eco2_keep),", ".D(spare_00_low_b),")
                .replace(".A1(eco2_keep),\n    .A2(d),\n    .B1(n1),", ".A1(spare_01_low_a),\n    .A2(spare_01_low_a),\n"
                         "    .B1(spare_01_low_a),")
                .replace(",\n    .Y(q2));", ");")
                .replace(" wire eco2_keep;\n", ""))

REGISTERS = ("u_reg.q$_DFF_", "u_reg2.q$_DFF_")
ASSIGNMENT = [
    ("keep_flop", "flop", "spare_00_flop", "SDFHx1_ASAP7_75t_R", "u_reg2.q$_DFF_"),
    ("keep_mux", "ao22", "spare_01_ao22", "AO22x1_ASAP7_75t_R", "-"),
]


def assignment_text(rows):
    lines = ["# spare assignment", "gate\tkind\tspare\tcell\tx_um\ty_um\tdistance_um\tcost_ps\tregister"]
    lines += [f"{gate}\t{kind}\t{spare}\t{cell}\t1.000\t2.000\t3.000\t4.00\t{register}"
              for gate, kind, spare, cell, register in rows]
    return "\n".join(lines) + "\n"


def run_eco(tmp_path, count=7, netlist=ECO_NETLIST, assignment=ASSIGNMENT, extra=()):
    return run_job(tmp_path, count, netlist=netlist, registers=REGISTERS, assignment=assignment, extra=extra)


def test_eco_flop_renamed_and_ties_kept(tmp_path):
    completed = run_eco(tmp_path)
    assert completed.returncode == 0, completed.stderr
    assert completed.stdout.splitlines() == [
        "equiv_job: 2 used spares kept, 1 of them flip-flops named after their registers, "
        "and 2 tie cells that hold their other pins",
        "equiv_job:   spare_00_flop carries u_reg2.q$_DFF_",
        "equiv_job: 3 spare instances removed from the copy of the netlist",
    ]

    # The flop carries its register's name, its SE and SI keep their tie,
    # and the AO22 keeps its tie on B2.
    copy = (tmp_path / "job" / "in" / "net.v").read_text()
    assert " SDFHx1_ASAP7_75t_R \\u_reg2.q$_DFF_ (.CLK(clk),\n    .D(n1),\n    .QN(eco2_keep)," in copy
    assert "spare_00_flop" not in copy
    assert " TIELOx1_ASAP7_75t_R spare_00_tie_b (.L(spare_00_low_b));" in copy
    assert " TIELOx1_ASAP7_75t_R spare_01_tie_a (.L(spare_01_low_a));" in copy
    assert " AO22x1_ASAP7_75t_R spare_01_ao22 (" in copy
    for removed in ("spare_00_tie_a", "spare_00_inv_a", "spare_01_flop", "wire spare_00_low_a;"):
        assert removed not in copy
    assert " wire spare_00_low_b;" in copy and " wire spare_01_low_a;" in copy
    job = (tmp_path / "job" / "job.yaml").read_text()
    assert "#   spare_00_flop    u_reg2.q$_DFF_\n" in job


def test_base_netlist_lacks_the_registers(tmp_path):
    # Before the ECO the used spares are tied: every spare leaves the copy,
    # and the assignment's register is the one that the netlist may lack.
    assert "eco2_keep" not in BASE_NETLIST and ".D(spare_00_low_b)" in BASE_NETLIST
    completed = run_eco(tmp_path, netlist=BASE_NETLIST, extra=["--base"])
    assert completed.returncode == 0, completed.stderr
    assert completed.stdout.splitlines() == [
        "equiv_job: the netlist before the ECO lacks 1 registers of the assignment",
        "equiv_job:   u_reg2.q$_DFF_",
        "equiv_job: 7 spare instances removed from the copy of the netlist",
    ]
    copy = (tmp_path / "job" / "in" / "net.v").read_text()
    assert "spare_" not in copy and "u_reg2" not in copy
    assert "#   u_reg2.q$_DFF_\n" in (tmp_path / "job" / "job.yaml").read_text()


def test_base_option_on_a_netlist_with_the_register_fails(tmp_path):
    # The ECO's netlist already holds the register, under its spare's name
    # or, as here, under its own.
    netlist = ECO_NETLIST.replace("spare_00_flop", "\\u_reg2.q$_DFF_ ")
    assignment = [ASSIGNMENT[1], ("keep_flop", "flop", "spare_01_flop", "SDFHx1_ASAP7_75t_R", "u_reg2.q$_DFF_")]
    completed = run_eco(tmp_path, netlist=netlist, assignment=assignment, extra=["--base"])
    assert completed.returncode == 1
    assert completed.stderr.strip().endswith(":4: the register u_reg2.q$_DFF_ of spare_01_flop is already a "
                                             f"flip-flop of {tmp_path / 'inputs' / 'net.v'}")


def test_base_option_on_the_eco_netlist_fails(tmp_path):
    completed = run_eco(tmp_path, extra=["--base"])
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: {tmp_path / 'inputs' / 'assignment.tsv'}:3: spare_00_flop is on "
                                        f"clk, eco2_keep, n1 in {tmp_path / 'inputs' / 'net.v'}, so the netlist is "
                                        "not the one before the ECO")


def test_eco_count_that_disagrees_fails(tmp_path):
    completed = run_eco(tmp_path, count=8)
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: 3 instances named spare_* removed from "
                                        f"{tmp_path / 'inputs' / 'net.v'}, but the spare report "
                                        f"{tmp_path / 'inputs' / 'spares.json'} less 2 used spares and 2 kept tie "
                                        f"cells leaves 4")
    assert not (tmp_path / "job" / "job.yaml").exists()


def test_wrong_register_name_fails(tmp_path):
    wrong = [ASSIGNMENT[0][:4] + ("u_reg2.q$_DFFE_",), ASSIGNMENT[1]]
    completed = run_eco(tmp_path, assignment=wrong)
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: {tmp_path / 'inputs' / 'assignment.tsv'}:3: the register "
                                        f"u_reg2.q$_DFFE_ of spare_00_flop is not a register of the synthesis run "
                                        f"in {tmp_path / 'inputs' / 'stages'}")
    assert not (tmp_path / "job" / "job.yaml").exists()


def test_register_of_another_flop_fails(tmp_path):
    taken = [ASSIGNMENT[0][:4] + ("u_reg.q$_DFF_",), ASSIGNMENT[1]]
    completed = run_eco(tmp_path, assignment=taken)
    assert completed.returncode == 1
    assert "the register u_reg.q$_DFF_ of spare_00_flop is already a flip-flop of" in completed.stderr


def test_spare_not_in_netlist_fails(tmp_path):
    missing = [ASSIGNMENT[0], ("keep_mux", "ao22", "spare_02_ao22", "AO22x1_ASAP7_75t_R", "-")]
    completed = run_eco(tmp_path, assignment=missing)
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: {tmp_path / 'inputs' / 'assignment.tsv'}:4: the spare "
                                        f"spare_02_ao22 is not in {tmp_path / 'inputs' / 'net.v'}")


def test_flop_without_register_fails(tmp_path):
    completed = run_eco(tmp_path, assignment=[ASSIGNMENT[0][:4] + ("-",), ASSIGNMENT[1]])
    assert completed.returncode == 1
    assert completed.stderr.strip().endswith(":3: the spare flip-flop spare_00_flop carries no register")


# ----------------------------------------------------------------------------
#  Registers that the patched RTL names anew
# ----------------------------------------------------------------------------

RENAMED = ("u_reg.ready$_DFF_", "u_reg2.q$_DFF_")


def renames_text(rows, header="instance\tregister"):
    return "\n".join(["# renames", header] + [f"{old}\t{new}" for old, new in rows]) + "\n"


def run_renamed(tmp_path, rows, header="instance\tregister", registers=RENAMED):
    renames = tmp_path / "renames.tsv"
    renames.write_text(renames_text(rows, header))
    return run_job(tmp_path, 3, registers=registers, extra=["--renames", str(renames)])


def test_renamed_register_takes_its_new_name(tmp_path):
    completed = run_renamed(tmp_path, [("u_reg.q$_DFF_", "u_reg.ready$_DFF_")], registers=("u_reg.ready$_DFF_",))
    assert completed.returncode == 0, completed.stderr
    assert "equiv_job: u_reg.q$_DFF_ carries u_reg.ready$_DFF_" in completed.stdout.splitlines()
    copy = (tmp_path / "job" / "in" / "net.v").read_text()
    assert " SDFHx1_ASAP7_75t_R \\u_reg.ready$_DFF_ (.CLK(clk)," in copy and "u_reg.q$" not in copy
    job = (tmp_path / "job" / "job.yaml").read_text()
    assert "#   u_reg.q$_DFF_" in job and "u_reg.ready$_DFF_" in job


def test_renamed_copy_meets_the_flop_check(tmp_path):
    # The flop check runs on the renamed copy: a register of the stages that
    # no flip-flop carries still stops the job.
    completed = run_renamed(tmp_path, [("u_reg.q$_DFF_", "u_reg.ready$_DFF_")])
    assert completed.returncode == 1
    assert "0 flip-flops only in the netlist" in completed.stderr
    assert "1 only in the stages, such as ['u_reg2.q$_DFF_']" in completed.stderr


def test_rename_of_a_missing_flop_fails(tmp_path):
    completed = run_renamed(tmp_path, [("u_other.q$_DFF_", "u_reg.ready$_DFF_")])
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"equiv_job: {tmp_path / 'renames.tsv'}:3: u_other.q$_DFF_ is not a "
                                        f"flip-flop of {tmp_path / 'inputs' / 'net.v'}")
    assert not (tmp_path / "job" / "job.yaml").exists()


def test_rename_to_an_unknown_register_fails(tmp_path):
    completed = run_renamed(tmp_path, [("u_reg.q$_DFF_", "u_reg.valid$_DFF_")])
    assert completed.returncode == 1
    assert completed.stderr.strip().endswith(":3: u_reg.valid$_DFF_ is not a register of the synthesis run in "
                                             f"{tmp_path / 'inputs' / 'stages'}")


def test_renames_without_their_header_fail(tmp_path):
    completed = run_renamed(tmp_path, [("u_reg.q$_DFF_", "u_reg.ready$_DFF_")], header="old\tnew")
    assert completed.returncode == 1
    assert completed.stderr.strip().endswith(":2: the header is not instance and register")


def test_empty_renames_fail(tmp_path):
    completed = run_renamed(tmp_path, [])
    assert completed.returncode == 1
    assert completed.stderr.strip().endswith("lists no rename")


# ----------------------------------------------------------------------------
#  Expected difference on the base netlist
# ----------------------------------------------------------------------------

EXPECT = ROOT / "eco" / "expect_difference.py"


def expect(tmp_path, verdict, differences):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": verdict, "why": "", "comparison": {"differences": differences}}))
    return subprocess.run([sys.executable, str(EXPECT), str(report)], capture_output=True, text=True, cwd=ROOT)


def test_difference_with_its_point_passes(tmp_path):
    completed = expect(tmp_path, "NOT-EQUIVALENT", [{"golden": "hrdata[8]", "candidate": "hrdata[8]"}])
    assert completed.returncode == 0, completed.stderr
    assert completed.stdout.splitlines()[0] == "expect_difference: PASS verdict NOT-EQUIVALENT at hrdata[8]"


def test_proof_or_no_answer_fails(tmp_path):
    for verdict in ("EQUIVALENT", "INCONCLUSIVE"):
        completed = expect(tmp_path, verdict, [])
        assert completed.returncode == 1
        assert completed.stderr.startswith(f"expect_difference: FAIL verdict {verdict}, not NOT-EQUIVALENT")


def test_difference_without_a_point_fails(tmp_path):
    completed = expect(tmp_path, "NOT-EQUIVALENT", [])
    assert completed.returncode == 1
    assert completed.stderr.strip() == (f"expect_difference: FAIL verdict NOT-EQUIVALENT, but "
                                        f"{tmp_path / 'report.json'} names no differing point")
