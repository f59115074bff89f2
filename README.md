# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

![Placed layout, run 2](doc/images/placed.png)

The block is **not signed off**. It has been taken through detailed
placement; clock tree, routing, GDS and the full sign-off run are still open.

## Targets and results

Figures come from commit d20e9ea: the layout figures from run 2
(`runs/r02_rtl_timing.rst`), the bench, coverage and mutant figures from
`signoff run signoff/pevensey_clip.toml --only lock,design,bench,mutants,coverage`
on that commit, and the SLVT and outline figures from `scripts/vt_share.py`
and `scripts/utilization.py` on run 2's placed design. Timing after placement
uses estimated wires and ideal clocks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.176 ns | WNS +30.4 ps, TNS 0 at placement | open until routed |
| Hold at FF | 0 ps | +9.3 ps at SS placement only | open until the tree |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 58 | met |
| Synthesized cells | planned 53,000, at most 159,000 | 70,603 | met (see run 1 on the excess) |
| SLVT share | at most 28% | 3.4% | met at placement |
| Outline | 1.5 : 1, start at 53% | 196.45 x 130.95 um (1.5002), 52.4% at the floorplan, 58.8% placed | met |
| Clock insertion, skew | 350 ps, 80 ps | not built | open |
| Static IR drop | 2% per rail | not run | open |
| Coverage, lines and branches | 90% | 99.35%, 98.09% | met |
| Mutants, all and control | 85%, 70% | 93.3%, 95% | met; survivors in doc/verification.rst |
| Sign-off | SIGNOFF PASS | not run in full | open |

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench and mutants, the reference
model's tests and the reciprocal table check, synthesis and the layout flow
through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check. `make` alone
builds the placed design, its picture and the floorplan check. Other targets
are listed at the top of the Makefile.

The project needs the installed `signoff` command, the ASAP7 platform under
`$FLOW_HOME`, Verilator, OpenROAD and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are given in [tools/README.rst](tools/README.rst); only that folder names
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
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table and records of the layout runs |
| `tools/` | Tool layer: make include, synthesis script, equivalence job |
