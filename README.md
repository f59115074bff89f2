# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

![Routed layout, run 7](doc/images/routed.png)

The block is **not signed off**. The first full sign-off run (run 7, a clean
`make signoff` of commit 8a2c7c6) ended `SIGNOFF FAIL` on static IR drop and
on two configuration items (an unread AHB input and a crossing entry for a
mode that is not searched). With those two mended, run 8 (the sign-off
command with `--record` on the same layout, configuration of commit cc24be2)
ended `SIGNOFF FAIL` on IR drop alone: timing in both modes at every corner,
clocks, routing, DRC, LVS, equivalence, gate-level simulation, coverage and
mutants passed. A later `--only power,ir` run reads the drop as open under
its pending rows. The RTL is frozen at commit d20e9ea, with the outline below.

## Targets and results

Figures come from runs 7 and 8 (`runs/r04_first_signoff.rst`), which share
one layout: the sign-off command's report and the project's own checks on the
final layout.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with OCV, both modes | 1.176 ns | +13.2 ps (func), +717 ps (shift) | met |
| Hold, every corner | 0 ps | +6.4 ps at FF | met |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 58 | met |
| Core clock insertion delay, skew at SS | 350 ps, 80 ps | 293.7 ps, 56.7 ps | met |
| SLVT share of cells | at most 28% | 3.3% | met |
| Outline | 1.5 : 1, start at 53% | 196.452 x 130.950 um (25,725 um2); 52.4% at the floorplan, 61.3% final | met |
| Signal and supply layers | M1 to M7, M8 and M9 | no net above M7 | met |
| Static IR drop per rail | 2% | 7.34% VDD, 8.03% VSS | **open**, signoff/pending |
| Routing, DRC, LVS | no violation | 0, 0, clean | met |
| Synthesized cells | planned 53,000, at most 159,000 | 70,593 | met |
| Coverage, lines and branches | 90% | 99.35%, 98.09% | met |
| Mutants, all and control | 85%, 70% | 96.7%, 100% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on ir alone (run 8) | **open** |

The IR drop is taken with the locked limit's SRAM power added to each SRAM
view's own 4.6 to 4.7 mW, so every SRAM counts 5.7 to 6.2 mW where the
specification takes 1.0 to 1.5 mW; the ten worst nodes are the SRAM pins.
The SRAM views are typical only, so every figure that rests on them (SRAM
paths, power, IR drop) is an estimate. There is one level, so flat timing
across a hierarchy does not apply.

## Use

The test command, which CI runs in about 14 minutes, is:

    make ci

It runs `signoff` on the lock, design, bench and mutants, the reference
model's tests and the reciprocal table check, synthesis and the layout flow
through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check. `make signoff`
rebuilds everything from a clean checkout to GDS and runs the full sign-off
and the project's own checks (about 47 minutes). `make` alone builds the
placed design, its picture and the floorplan check.

The project needs the installed `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, Verilator, OpenROAD, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one
runs are given in [tools/README.rst](tools/README.rst); only that folder names
them. `build/` holds every result and is never committed.

## Contents

| Path | Contents |
|---|---|
| `doc/spec.rst` | Block specification: ports, clocks, crossings, arithmetic, units, floorplan, budgets |
| `doc/interface.rst` | Behaviour at the ports and registers, and the register map |
| `doc/design_review.rst` | Faults found in the plan and their fixes |
| `doc/verification.rst` | Bench runs, unit benches, surviving mutants, own checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | Bit-exact reference model and the reciprocal table generator |
| `tb/`, `tests/cases/` | Top-level and unit testbenches, generated stimulus and expected beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages and their settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table and records of the layout runs |
| `tools/` | Tool layer: make include, synthesis script, equivalence job |
