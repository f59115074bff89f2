# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

![Routed layout of release 1.1, run 19](doc/images/routed.png)

## Targets and results

The figures come from run 19 (`runs/r10_release.rst`), a clean `make
signoff` of commit de7ae5a, release 1.1, from a fresh clone: the sign-off
command's report and the project's own checks on the final layout. It ended
`SIGNOFF PASS pevensey_clip: 29 passed`, with the lock, the die-area goal and
the record compared, and every own check passed. It rebuilt exactly the
layout of run 18 (`runs/r09_pin_map.rst`), the first with every signal pin
placed from the pin map of doc/spec.rst (section 8.1), whose record it was
compared with.

| Target | Limit | Measured (run 19, de7ae5a) | Status |
|---|---|---|---|
| Core clock, setup at SS with OCV, both modes | 1.176 ns | +33.9 ps (func), +818 ps (shift) | met |
| Hold, every corner | 0 ps beyond 8 ps uncertainty | +13.4 ps at FF, +21.7 TT, +32.2 SS | met |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 59 | met |
| Signal pins at the pin map (doc/spec.rst, section 8.1) | every pin by edge, layer and place | 473 of 473 in the placed layout and the LEF abstract (make check-floorplan and make views-check on the layout of run 18) | met |
| Die area (outline fixed at RTL freeze) | at most 25,725.4 um2 | 196.452 x 130.950 um, 25,725.4 um2 | met |
| Start and final utilization | 53% at the floorplan | 52.7%, 61.8% final | met |
| Core clock insertion delay, skew at SS | 350 ps, 80 ps | 289.9 ps, 46.5 ps | met |
| SLVT share of cells | at most 28% | 3.7% | met |
| Signal and supply layers | M1 to M7, M8 and M9 | no net above M7 | met |
| Static IR drop per rail | 2% | 1.63% VDD, 1.27% VSS (estimate) | met |
| Routing, DRC, LVS | no violation | 0, 0 judged, clean | met |
| Synthesized cells | planned 70,966 at two lanes (first estimate 53,000), at most 106,000 | 70,966 (13,921 registers) | met |
| Coverage, lines and branches | 90% | 99.16%, 97.94% | met |
| Mutants, all and control | 85%, 70% | 96.7%, 100% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, also under the release bars | met |

The SRAM views are typical only, so every figure that rests on them (SRAM
paths, power of 79.40 mW, of which 60.67 mW in the SRAMs, and the IR drop) is
an estimate. The IR drop takes the limit's SRAM power added to each SRAM
view's own 4.6 to 4.7 mW, more than the 1.0 to 1.5 mW that the specification
takes, so it is pessimistic. The planned size is the synthesized count at two
lanes; doc/spec.rst (sections 1, 7.3 and 8) keeps the first estimate beside
it, gives each unit's count and derives the frozen outline from the netlist.

## Closed and open

Closed: the fixed pin map for the abutting neighbors, placed by the flow and
held to the specification in the placed layout and the LEF abstract
(`runs/r09_pin_map.rst`); timing in both modes at every corner, with the hold
margin at FF +13.4 ps after a hold repair on the routed block's extracted
wires (`runs/r07_hold_eco.rst`); the throughput figures; the outline and
utilization; routing, DRC and LVS; power and IR drop within their limits;
coverage and mutants; the hand-off views and their read-back.

Open:

- Lane counts. The plan accepts 1 to 3 lanes; only two are built. Any other
  value of `LANES` stops at elaboration, because the vertex and intersection
  schedules are written for two lanes. One and three lanes are not available.
- The RTL changed after the freeze at d20e9ea, for the review fixes R18 to
  R20 (doc/design_review.rst), inside the frozen outline.
- `scan_en` is held by case analysis in both modes, so its switching is not
  timed. Timed with the case lifted, its hold slack is -48.8 ps at SS and
  -34.0 ps at FF in run 18 (-28.9 and -22.3 ps in release 1.0), so the chip
  must switch it with the clocks stopped or between active edges
  (doc/integration.rst, section 6.3).
- The sign-off DRC deck runs on 56 of the die's 280 windows. A second draw of
  56 windows (`--seed 2`) also found no judged marker; the overlap of the two
  draws was not measured. The router's own check of the filled layout covers
  the whole die and found no violation.
- The sign-off `rtl` check matches 26 of 43,446 compare points (the clip
  slots' inside and outside flags) by 20,000 random cycles, not by proof. The
  project's equivalence job proves the placed netlist equal to the RTL, but
  leaves free the values that the clip engine reads past the end of an array
  in states where they are unused.
- One mutant survives, explained by reasoning only. The assertion
  `difference_finite` now checks that reasoning in every bench run, but does
  not catch the mutant (doc/verification.rst).
- The far and guard-band comparison of `pc_clip_outcodes` repeats that of
  `pc_vertex_classify` in a two-stage form.
- The timing models leave out the exceptions given with `-through` or `-to`;
  doc/integration.rst (section 7.3) says what the chip must add. The models
  are 16 to 32 ps pessimistic for hold on the `hrdata` outputs and 16.5 ps off
  on `scan_out[2]` at SS, for reasons not found, and the flow reads register
  file read port 0 about 21 ps tighter than an OpenROAD session on the same
  wires (runs/r06_views.rst).
- The power-up run from random flip-flop and SRAM states runs in CI, not in
  the sign-off bench, whose simulator chooses its own start values.
- The first transfer after each reset (doc/integration.rst, section 5.3) was
  counted by a probe that is not part of the repository.

## Hand-off views

`make views` writes the views into build/views from the final layout, one
timing corner a session: the GDS, the LEF abstract, the final netlist and
SPEF, the functional and shift SDC without driving cells, the SS and FF timing
models, the mean clock arrival at each corner, and the register file's worst
read-path slack of each read port at SS, from the array and through each
write-back bypass. `make views-check` reads the views back in a fresh timing
session inside a wrapper of registers, compares each port with the final
layout and holds the LEF pins to their edges and to the pin map of
doc/spec.rst (section 8.1). doc/integration.rst gives the
integrator the outline, pins, supply, clocks, budgets, resets, scan,
crossings and what rests on estimates; `make integration-figures` writes its
tables again from a new build.

## Releases

Release 1.1 fixes every signal pin by the pin map of doc/spec.rst (section
8.1), which the abutting neighbors can design against, and which a later
release changes only with a new map in the specification. The flow places
each pin from the map, and the floorplan check and the LEF pin check hold the
layout to it. The port buffers and the inverters behind `tri_data` now stand
beside their pins, inside the regions of their units. The RTL, the outline and
the limits are those of release 1.0. Release 1.1 is commit de7ae5a (tag
v1.1). Run 19 built it from a fresh clone with `make signoff` (`SIGNOFF PASS
pevensey_clip: 29 passed`, every own check passed), and `signoff run
signoff/pevensey_clip.toml --release` then passed every release bar on that
build (`runs/r10_release.rst`). The figures above are that run's. CI passed at
the same commit in 1,006 s. The open items listed above stand in release 1.1.
The commits after it add only the run record, a clean-up of the picture
scripts and this paragraph.

Release 1.0 stays at its tag, v1.0 (commit 09ad5f3), with the figures of run
17 (`runs/r08_release.rst`): setup +42.0 ps and hold +13.8 ps at FF, with the
pins where the pin placer put them.

## Use

The test command, which CI runs in about 18 minutes, is:

    make ci

It runs `signoff` on the lock, design, bench and mutants, the power-up run
from random flip-flop and SRAM states under 16 seeds, the reference
model's tests and the reciprocal table check, synthesis and the layout flow
through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check. `make signoff`
rebuilds everything from a clean checkout to GDS and the hand-off views, and
runs the full sign-off and the project's own checks (about 52 minutes with
THREADS=8). `make unit-cells` counts the synthesized cells of each unit, and
`make floorplan-picture` draws the units, SRAMs and clock trunk after the
clock tree (doc/images/floorplan.png), and `make edge-pictures` the port
cells beside the west and east pins (doc/images/edge_west.png and
edge_east.png). `make` alone builds the placed design,
its picture and the floorplan check.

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
