# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

![Routed layout, run 11](doc/images/routed.png)

The block is **signed off**. Run 13, a clean `make signoff` of commit 018ac4f,
ended `SIGNOFF PASS pevensey_clip: 29 passed`, with the lock and the record
compared, and every one of the project's own checks passed. It rebuilt the
layout of run 11 exactly. The RTL was frozen at commit d20e9ea; the review
findings R18 to R20 (doc/design_review.rst) changed it afterwards, in the
outline fixed at freeze.

## Targets and results

Figures come from run 11 (`runs/r05_review_fixes.rst`), a clean `make signoff`
of commit 78b203a: the sign-off command's report and the project's own checks
on the final layout. Runs 12 and 13 gave the same figures on the same layout.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with OCV, both modes | 1.176 ns | +42.1 ps (func), +814 ps (shift) | met |
| Hold, every corner | 0 ps | +4.3 ps at FF | met |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 59 | met |
| Core clock insertion delay, skew at SS | 350 ps, 80 ps | 279.2 ps, 38.5 ps | met |
| SLVT share of cells | at most 28% | 4.4% | met |
| Outline | 1.5 : 1, start at 53% | 196.452 x 130.950 um (25,725 um2), fixed at RTL freeze; 52.7% at the floorplan, 61.3% final | met |
| Signal and supply layers | M1 to M7, M8 and M9 | no net above M7 | met |
| Static IR drop per rail | 2% | 1.63% VDD, 1.27% VSS (estimate) | met |
| Routing, DRC, LVS | no violation | 0, 0, clean | met |
| Synthesized cells | planned 53,000, at most 106,000 | 70,966 | met |
| Coverage, lines and branches | 90% | 99.16%, 97.93% | met |
| Mutants, all and control | 85%, 70% | 96.7%, 100% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (run 13) | met |

The SRAM views are typical only, so every figure that rests on them (SRAM
paths, power of 79.3 mW, of which 60.7 mW in the SRAMs, and IR drop) is an
estimate. The IR drop takes the locked limit's SRAM power added to each SRAM
view's own 4.6 to 4.7 mW, which is more than the 1.0 to 1.5 mW that the
specification takes. There is one level, so flat timing across a hierarchy
does not apply.

## Open items

The hold slack at FF is thin, +4.3 ps beyond the 8 ps of hold uncertainty. The
design has 70,966 cells against the planned 53,000, at two lanes
(`runs/r01_first_placement.rst`). The equivalence job leaves free the values
that the clip engine reads past the end of an array in states where they are
unused, one surviving mutant is explained by reasoning only, and the
unreached coverage points are listed (`doc/verification.rst`). The far and
guard-band comparison of `pc_clip_outcodes` repeats that of
`pc_vertex_classify` in a two-stage form.

## Use

The test command, which CI runs in about 17 minutes, is:

    make ci

It runs `signoff` on the lock, design, bench and mutants, the power-up run
from random flip-flop and SRAM states under 16 seeds, the reference
model's tests and the reciprocal table check, synthesis and the layout flow
through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check. `make signoff`
rebuilds everything from a clean checkout to GDS and the hand-off views, and
runs the full sign-off and the project's own checks (about 42 minutes with
THREADS=8). `make views` writes the hand-off views into build/views: GDS, LEF
abstract, netlist, SPEF, functional and shift SDC, SS and FF timing models,
the mean clock arrival at the registers at each corner, and the register
file's worst read-path slack for each read port at SS, from the array and
through the bypass of each write-back. `make views-check` reads the views
back in a fresh timing session, with the block inside a wrapper of registers,
compares each port's slack with the final layout's, and holds the abstract's
pins to their edges (`runs/r06_views.rst`). `make` alone builds the placed
design, its picture and the floorplan check.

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
| `doc/integration.rst` | Integration notes: pins, supply, clocks, port timing, resets, scan, exceptions, views |
| `doc/design_review.rst` | Faults found in the plan and their fixes |
| `doc/verification.rst` | Bench runs, unit benches, surviving mutants, own checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | Bit-exact reference model and the reciprocal table generator |
| `tb/`, `tests/cases/` | Top-level and unit testbenches, generated stimulus and expected beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages and their settings |
| `scripts/` | The project's own checks |
| `views_check/` | Read-back of the hand-off views |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table and records of the layout runs |
| `tools/` | Tool layer: make include, synthesis script, equivalence job |
