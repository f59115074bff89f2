# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

Release 1.3 is release 1.2's routed layout with one functional ECO: cull
mode 3 now culls every triangle that reaches the cull, and `ID` reads
revision 3 (doc/spec.rst, section 10). The frozen sources still rebuild
release 1.2 byte for byte, and the ECO is held as patches and a scripted stage
in `eco/`, with its own sign-off configuration.

![Routed layout of run 20](doc/images/routed.png)

## Targets and results

The base figures come from run 20 (`runs/r11_scan_order.rst`), the layout of
commit 011aa6e, whose scan chains are ordered by clock branch: `signoff run
signoff/pevensey_clip.toml --record` on its build and the project's own
checks. It ended `SIGNOFF PASS pevensey_clip: 28 passed`, with the lock and
the die-area goal compared and the record written, and every own check
passed. The ECO's figures come from run 23 (`runs/r13_eco1.rst`), `signoff
run signoff/pevensey_clip_eco1.toml --record` on the ECO's layout of commit
63ccee4, which is release 1.2's layout with nine cells added. The release
figures are in the table of releases below.

| Configuration | Layout | Verdict |
|---|---|---|
| `signoff/pevensey_clip.toml` | release 1.2 (run 20) | SIGNOFF PASS, 28 passed |
| `signoff/pevensey_clip_eco1.toml` | ECO 1 (run 23) | SIGNOFF PASS, 29 passed, record written |

The table below gives the base layout's figures. Where ECO 1 moves a figure,
its value follows in the same cell.

| Target | Limit | Measured (run 20, 011aa6e) | Status |
|---|---|---|---|
| Core clock, setup at SS with OCV, both modes | 1.176 ns | +54.1 ps (func), +767.3 ps (shift); ECO 1: +26.1 ps, +767.1 ps | met |
| Hold, every corner | 0 ps beyond 8 ps uncertainty | +10.5 ps at FF, +18.4 TT, +29.0 SS; ECO 1 the same | met |
| ECO 1: cells moved, added, nets rerouted ([frozen]) | 0, at most 9, at most 72 | 0, 9, 56 | met |
| ECO 1: paths away from the patch | within 2 ps of release 1.2 | 18 setup and 3 hold endpoints lost 2.0 to 5.9 ps, all with at least 829 ps of setup and 49.9 ps of hold | not met, listed |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 59 | met |
| Hold buffers (release 1.2) | at most 2,142, half of release 1.1's 4,284 | 1,908, of which 19 on scan hops across clock branches | met |
| Power, bench workload (estimate) | none | 79.23 mW (79.40 in release 1.1), hold buffers 0.13 mW; ECO 1: 79.20 mW | measured |
| Scan chains by clock branch (doc/spec.rst, section 8.2) | 8 chains, 116 crossings | 8 chains, 116 crossings, lengths 1,903 to 1,904 and 596 | met |
| Signal pins at the pin map (doc/spec.rst, section 8.1) | every pin by edge, layer and place | 473 of 473 in the placed layout and the LEF abstract | met |
| Die area (outline fixed at RTL freeze) | at most 25,725.4 um2 | 196.452 x 130.950 um, 25,725.4 um2 | met |
| Start and final utilization | 53% at the floorplan | 52.7%, 61.1% final | met |
| Core clock insertion delay, skew at SS | 350 ps, 80 ps | 285.9 ps, 35.0 ps | met |
| SLVT share of cells | at most 28% | 3.6% | met |
| Signal and supply layers | M1 to M7, M8 and M9 | no net above M7 | met |
| Static IR drop per rail | 2% | 1.63% VDD, 1.27% VSS (estimate) | met |
| Routing, DRC, LVS | no violation | 0, 0 judged, clean | met |
| Synthesized cells | planned 70,966 at two lanes (first estimate 53,000), at most 106,000 | 70,966 (13,921 registers); ECO 1's patched copy 70,843 | met |
| Coverage, lines and branches | 90% | 99.16%, 97.94%; ECO 1 the same | met |
| Mutants, all and control | 85%, 70% | 96.7%, 100%; ECO 1 the same | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; ECO 1: SIGNOFF PASS, 29 passed | met |

The SRAM views are typical only, so every figure that rests on them (SRAM
paths, power, of which 60.67 mW in the SRAMs, and the IR drop) is an
estimate. The IR drop takes the limit's SRAM power added to each SRAM view's
own 4.6 to 4.7 mW, more than the 1.0 to 1.5 mW that the specification takes,
so it is pessimistic. The planned size is the synthesized count at two lanes;
doc/spec.rst (sections 1, 7.3 and 8) keeps the first estimate beside it,
gives each unit's count and derives the frozen outline from the netlist. The
hold buffers are counted by `make hold-buffers`, with their power from the
sign-off power table.

## Closed and open

Closed: ECO 1 on release 1.2's routed layout (`runs/r13_eco1.rst`): the
patches and the ECO's bench run (which fails on release 1.2's RTL), the
gate-level patch found by the cones that differ, the scripted stage that
places nine cells in filler sites and reroutes only the nets whose pins
changed, the equivalence proof of its final netlist against the patched RTL
(which fails on release 1.2's netlist), its own sign-off configuration with a
[frozen] table and goals, its hand-off views with a LEF abstract equal to
release 1.2's, and its own checks (scan shift, four-state simulation,
floorplan and scan order); the scan chains ordered by clock branch, which cut the hold buffers
from 4,284 to 1,908 and the crossings between clock branches from 4,743 to
116, held to the specification by the floorplan check in CI
(`runs/r11_scan_order.rst`); the fixed pin map for the abutting neighbors,
placed by the flow and held to the specification in the placed layout and
the LEF abstract (`runs/r09_pin_map.rst`); timing in both modes at every
corner, with the hold margin at FF +10.5 ps after a hold repair on the routed
block's extracted wires (`runs/r07_hold_eco.rst`); the throughput figures;
the outline and utilization; routing, DRC and LVS; power and IR drop within
their limits; coverage and mutants; the hand-off views and their read-back.

Open:

- Lane counts. The plan accepts 1 to 3 lanes; only two are built. Any other
  value of `LANES` stops at elaboration, because the vertex and intersection
  schedules are written for two lanes. One and three lanes are not available.
- The RTL changed after the freeze at d20e9ea, for the review fixes R18 to
  R20 (doc/design_review.rst), inside the frozen outline.
- `scan_en` is held by case analysis in both modes, so its switching is not
  timed. Timed with the case lifted, its hold slack is -57.8 ps at SS and
  -38.4 ps at FF in run 20 (-48.8 and -34.0 ps in release 1.1, -28.9 and
  -22.3 ps in release 1.0), at a register file flop that takes the enable
  straight from the pin's net, so the chip must switch it with the clocks
  stopped or between active edges (doc/integration.rst, section 6.3;
  `runs/r11_scan_order.rst`, section 5, gives the terms of each release).
- The scan chains' hops are 21% longer than in release 1.1 (57,392 against
  47,371 um), and after the global route's repairs 18% more gcell edges are
  over their adjusted capacity, over the execution core, all with free
  tracks. The walk inside a clock branch was not shortened. The 116 crossings
  were placed before the clock tree, without the clock arrivals.
- The sign-off DRC deck runs on 56 of the die's 280 windows. A second draw of
  56 windows (`--seed 2`) also found no judged marker; the overlap of the two
  draws was not measured. The router's own check of the filled layout covers
  the whole die and found no violation.
- The sign-off `rtl` check matches 27 of 43,446 compare points (the clip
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
  doc/integration.rst (section 7.3) says what the chip must add. In the
  read-back of run 20 the models are up to 30.9 ps (SS) and 15.6 ps (FF)
  pessimistic for hold on the `hrdata` outputs and up to 17.8 ps off for
  setup at SS (`hrdata[14]`), for reasons not found, and the flow reads the
  register file's read ports 18.6 to 35.8 ps tighter than the sign-off
  command (runs/r06_views.rst, `make views-check`).
- The power-up run from random flip-flop and SRAM states runs in CI, not in
  the sign-off bench, whose simulator chooses its own start values.
- The first transfer after each reset (doc/integration.rst, section 5.3) is
  now counted by `make reset-probe`, a bench of its own. The counts of the
  earlier probe, which sat in the testbench, were not reproduced.
- ECO 1: 18 setup and 3 hold endpoints away from the patch lost 2.0 to 5.9 ps
  (more than the 2 ps asked for), beside the rerouted wires, with at least
  829 ps of setup and 49.9 ps of hold left (`make eco-slacks`). The nine gates
  of the old logic stay in the layout without loads. Setup at SS inside the
  block fell from +54.1 to +26.1 ps on the new cull-mode paths, and no repair
  was run.
- ECO 1: release 1.2's netlist against the patched RTL gave the equivalence
  job a counterexample at `hrdata[8]` at eight threads (run 24), but only
  INCONCLUSIVE at four. The gate-level patch picks its change points by
  random simulation, and only its result is proved.
- ECO 1: no mutant of the sign-off's draw falls on a changed line. The unit
  benches and the power-up run from random states were not run on the
  patched copy.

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
tables again from a new build. `make eco-views` and `make eco-views-check`
do the same for the ECO's layout into build/eco/views, and compare its LEF
abstract with the base's (doc/integration.rst, section 11).

## Releases

A release is a commit of main, rebuilt from a fresh clone by `make signoff`
and then judged by `signoff run signoff/pevensey_clip.toml --release` on that
build. Releases are named by commit, since a fresh clone carries no tags.

| Release | Commit | Run | Setup at SS | Hold at FF | Hold buffers | Power (estimate) | Change |
|---|---|---|---|---|---|---|---|
| 1.0 | 09ad5f3 | 17 (`runs/r08_release.rst`) | +42.0 ps | +13.8 ps | 4,072 | 79.38 mW | First sign-off |
| 1.1 | de7ae5a | 19 (`runs/r10_release.rst`) | +33.9 ps | +13.4 ps | 4,284 | 79.40 mW | Fixed pin map |
| 1.2 | 3935a2b | 21 (`runs/r12_release.rst`) | +54.1 ps | +10.5 ps | 1,908 | 79.23 mW | Scan chains by clock branch |
| 1.3 | f0a7e70 | 24 (`runs/r14_release.rst`) | +26.1 ps | +10.5 ps | 1,908 | 79.20 mW | ECO 1: cull mode 3 culls every triangle, `ID` revision 3 |

Release 1.2 orders the scan chains by clock branch (doc/spec.rst, section
8.2): the flops behind each clock gate stand together in a chain, so the
chains cross between branches 116 times instead of 4,743, and the hold repair
no longer buffers nearly every scan hop. The hold buffers fall from 4,284 to
1,908, their power from 0.18 to 0.13 mW (estimates), and setup at SS rises to
+54.1 ps, while hold at FF falls to +10.5 ps. The floorplan check in CI holds
the chains to the specification, and `make hold-buffers` classes the hold
buffers of any finished layout. The RTL, the outline, the pin map and the
limits are those of release 1.1, and the testbench is now held equal to its
locked copy as well. Release 1.2 is commit 3935a2b. Run 21 built it from a
fresh clone with `make signoff` (`SIGNOFF PASS pevensey_clip: 29 passed`,
record compared, every own check passed), rebuilding the layout of run 20
byte for byte, and `signoff run signoff/pevensey_clip.toml --release` then
passed every release bar on that build (`runs/r12_release.rst`). The figures
of the targets above are that layout's. The open items listed above stand in
release 1.2. The commits after it add only the release record and this
paragraph.

Release 1.3 is release 1.2's layout with ECO 1 (`runs/r13_eco1.rst`): cull
mode 3 culls every triangle that reaches the cull, `STATUS[10:9]` reads 3
in that mode, and `ID` reads revision 3. Nine cells were placed in filler
sites and 56 nets routed again, with no cell moved, and the LEF abstract is
release 1.2's. Release 1.3 is commit f0a7e70. Run 24 built it from a fresh
clone with `make signoff` in 1 hour 41 minutes: it rebuilt release 1.2's
layout and the ECO's byte for byte, gave `SIGNOFF PASS pevensey_clip: 29
passed` and `SIGNOFF PASS pevensey_clip_eco1: 30 passed` with both records
compared, and every own check passed on both layouts. `signoff run
--release` then passed every release bar on that build for both
configurations (`runs/r14_release.rst`).
The open items listed above stand in release 1.3. The commits after it add
only documents and the release record.

## Use

The test command, which CI runs in about 17 minutes (984 s at f0a7e70, beside a sign-off run; 1,811 s at d21892e beside two), is:

    make ci

It runs `signoff` on the lock, design, bench and mutants, the ECO's patched
copy and its bench (`signoff run signoff/pevensey_clip_eco1.toml --only
lock,design,bench`), the power-up run
from random flip-flop and SRAM states under 16 seeds, the reference
model's tests and the reciprocal table check, synthesis and the layout flow
through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan and scan check. `make signoff`
rebuilds everything from a clean checkout to GDS and the hand-off views,
applies ECO 1 to release 1.2's layout, and runs the full sign-off of both
configurations and the project's own checks on both layouts, the ECO's
equivalence jobs and view read-back included (1 hour 41 minutes with THREADS=8 in run 24).
The ECO's steps can also be run alone: `make eco-src`, `eco-synth`,
`eco-patch`, `eco-final`, `eco-equiv`, `eco-equiv-base`, `eco-views-check`,
`eco-own-checks`, `eco-slacks` and `eco-picture`. `make unit-cells` counts the synthesized cells of each unit, and
`make floorplan-picture` draws the units, SRAMs and clock trunk after the
clock tree (doc/images/floorplan.png), `make edge-pictures` the port
cells beside the west and east pins (doc/images/edge_west.png and
edge_east.png), `make scan-picture` the scan flops by chain and `make
congestion-picture` the global route's congestion. `make hold-buffers`
classes the hold buffers of a finished layout by stage and endpoint, with
their area and their power from the sign-off report. `make` alone builds the placed design,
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
| `doc/verification.rst` | Bench runs, unit benches, surviving mutants, own checks, the ECO's tests |
| `eco/` | ECO 1: RTL, model and bench patches, the copy's design file, the gate-level patch and the ECO's layout stage |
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
