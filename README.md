# pevensey-clip

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline, built as a flat ASAP7 hard macro (`pevensey_clip`) for an 850 MHz
core clock. It stores clip-space vertices by slot, assembles triangles from
index beats, rejects and culls those that cannot be seen, clips those that
cross the near, far or guard-band planes with two FP32 FMA lanes and a
reciprocal unit, and sends the survivors to triangle setup in input order.
Configuration comes over a 32-bit AHB-Lite slave on a separate 400 MHz clock.

Release 1.4 is a new layout of the sources in the frozen outline. The sources
now hold release 1.3's change (cull mode 3 culls every triangle, `ID` reads
revision 3; doc/spec.rst, section 10), and the layout carries 86 clusters of
spare cells, so that a later change can be made in the metal layers alone
(doc/spec.rst, section 8.3). ECO 1's patches, stage and configuration are no
longer on the main line; release 1.3's commit keeps them.

Release 1.5 is release 1.4's routed layout with ECO 2, made in the metal
layers alone on those spare cells: `CULL[3]` keeps triangles that cover no
pixel centre, and `ID` reads revision 4 (doc/spec.rst, sections 8.4 and 10).
The main line keeps release 1.4's sources; the change stands as patches in
`eco/`, which make applies to a copy under build/, with its own stage and
sign-off configuration (`signoff/pevensey_clip_eco2.toml`). 20 spares carry
the patch, 56 nets are routed again, and no cell is added, removed, moved or
resized (`runs/r17_eco2.rst`).

Release 1.6 is release 1.5's routed layout with ECO 3, made in the metal
layers alone on one spare AND2: `vtx_ready` is masked with the synchronized
core reset, so it falls on the same edge as `idx_ready` and `tri_valid` and
no vertex is accepted while the core is in reset (doc/spec.rst, section
8.5). Its patches in `eco/eco3/` apply on top of ECO 2's copy, with its own
stage run and sign-off configuration (`signoff/pevensey_clip_eco3.toml`).
Four nets are routed again, and no cell is added, removed, moved or resized
(`runs/r19_eco3.rst`).

![Routed layout of run 26](doc/images/routed.png)

## Targets and results

The figures of release 1.4 come from run 26 (`runs/r15_release14.rst`), the
layout of commit 504f96a: `signoff run signoff/pevensey_clip.toml --record`
on its build and the project's own checks. It ended `SIGNOFF PASS
pevensey_clip: 28 passed`. Those of ECO 2 come from run 30
(`runs/r17_eco2.rst`), the ECO's layout of commit 6ab14e6 on the same base:
`signoff run signoff/pevensey_clip_eco2.toml --record`, which ended `SIGNOFF
PASS pevensey_clip_eco2: 30 passed`, and `make eco-own-checks`, `make
eco-views-check` and `make eco-slacks`, which passed on that build. Those of
ECO 3 come from run 33 (`runs/r19_eco3.rst`), ECO 3's layout of commit
0f774cc on release 1.5's: `signoff run signoff/pevensey_clip_eco3.toml
--record`, which ended `SIGNOFF PASS pevensey_clip_eco3: 30 passed`, and
`make eco3-own-checks`, `make eco3-views-check` and `make eco3-slacks`,
which passed on that build. The releases' own runs are in the table of
releases below.

| Target | Limit | Release 1.4 (run 26, 504f96a) | ECO 2 (run 30, 6ab14e6) | ECO 3 (run 33, 0f774cc) | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV, both modes | 1.176 ns, and at least release 1.2's +54.1 ps at SS | +102.0 ps (func), +786.9 ps (shift) | +102.0 ps, +786.3 ps | +102.0 ps, +786.3 ps; `vtx_ready` +234.1 ps | met |
| Hold, every corner | 0 ps beyond 8 ps uncertainty, and at least +10 ps at FF | +13.9 ps at FF, +21.4 TT, +31.1 SS | the same | the same | met |
| `strip_cycles_per_triangle` | at most 3.0 | 3.000 | 3.000 | 3.000 | met |
| `clip_one_plane_cycles` | at most 64 | 59 | 59 | 59 | met |
| Hold buffers | at most 2,142 | 1,990, of which 19 on scan hops across clock branches | the same cells | the same cells | met |
| Scan chains by clock branch (doc/spec.rst, section 8.2) | the least crossings the branches allow, 108 on `clk` and 8 on `hclk` | 108 and 8, lengths 1,903 to 1,904 and 596 | the same chains; the four used spare flops are on none | the same chains; the used AND2 is on none | met |
| Spare cells (doc/spec.rst, sections 8.3 to 8.5) | a spare of each kind within a wire of 27.05 ps at its drive, about 1% of the cell area; after an ECO, the cells beyond it listed | 86 clusters, 1,548 cells, 164.3 um2 (1.3%); worst wire 23.9 ps (flop, 17.1 um) | 20 used (4 flops, 15 gates, 1 buffer); to the free spares, 561 cells lie beyond the budget for a NOR2 (worst 44.1 ps), 247 for a flop, 19 for an AO22, 11 for an AND5, 3 for an AO32 | 21 used (ECO 2's and one AND2); the cells beyond the budget as ECO 2's, none for an AND2 | met, listed |
| Metal-only change (doc/spec.rst, sections 8.4 and 8.5) | no cell added, removed, resized or moved; nets rerouted at most the nets whose pins change | not applicable | 0, 0, 0, 0; 56 of 56 | 0, 0, 0, 0; 4 of 4 | met |
| Every endpoint of both layouts | each loss over 2 ps listed | not applicable | 32 setup endpoints lost 2 to 6.5 ps, each with +267.8 ps or more left; no hold loss over 1 ps | against release 1.5: 22 reset-tree endpoints beside the patch lost 9.7 to 16.1 ps (+433.1 ps or more left); away from it one loss over 2 ps (2.7 ps, +801.5 ps left); no hold loss over 1 ps | listed |
| Power, bench workload (estimate) | none | 79.17 mW, of which spare cells 0.07 mW and hold buffers 0.13 mW | 79.17 mW | 79.18 mW | measured |
| Signal pins at the pin map (doc/spec.rst, section 8.1) | every pin by edge, layer and place | 473 of 473; the LEF abstract equals release 1.2's byte for byte | the same; the LEF abstract equals release 1.4's byte for byte | the same; the LEF abstract equals release 1.4's byte for byte | met |
| Die area (outline fixed at RTL freeze) | at most 25,725.4 um2 | 196.452 x 130.950 um, 25,725.4 um2 | the same | the same | met |
| Start and final utilization | 53% at the floorplan | 52.7% (53.3% with the spare cells), 61.8% final (61.2% without them) | the same | the same | met |
| Core clock insertion delay, skew at SS | 350 ps, 80 ps | 289.7 ps, 42.1 ps | the same | the same | met |
| SLVT share of cells | at most 28% | 4.0% (3.9% with the spare cells) | the same | the same | met |
| Signal and supply layers | M1 to M7, M8 and M9 | no net above M7 | no net above M7; M8, M9, V7 and V8 unchanged | no net above M7; M8, M9, V7 and V8 unchanged | met |
| Static IR drop per rail | 2% | 1.63% VDD, 1.27% VSS (estimate) | the same | the same | met |
| Routing, DRC, LVS | no violation | 0, 0 judged, clean | 0, 0 judged, clean | 0, 0 judged, clean | met |
| Synthesized cells | planned 70,966 at two lanes (first estimate 53,000), at most 106,000 | 70,843 (13,921 registers) | 70,732 in the patched synthesis; the layout keeps release 1.4's cells | 70,438 in ECO 3's synthesis; the layout keeps release 1.4's cells | met |
| Coverage, lines and branches | 90% | 99.16%, 97.94% | 99.17%, 97.94% (the patched copy) | 99.17%, 97.94% (ECO 3's copy) | met |
| Mutants, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | met |

The SRAM views are typical only, so every figure that rests on them (SRAM
paths, power, of which about 60.7 mW in the SRAMs, and the IR drop) is an
estimate. The IR drop takes the limit's SRAM power added to each SRAM view's
own 4.6 to 4.7 mW, more than the 1.0 to 1.5 mW that the specification takes,
so it is pessimistic. The planned size is the synthesized count of commit
e5cf599 at two lanes; doc/spec.rst (sections 1, 7.3 and 8) keeps the first
estimate beside it, gives each unit's count and derives the frozen outline
from the netlist. The hold buffers are counted by `make hold-buffers`, with
their power from the sign-off power table. Setup at SS has a floor of
release 1.2's +54.1 ps because a metal-only change on this layout can
neither resize nor buffer, and the spare cells' grid is derived from half of
that margin.

## Closed and open

Closed in release 1.6 (`runs/r19_eco3.rst`): `vtx_ready` falls with
`idx_ready` and `tri_valid` on the first edge of a core reset, so no vertex
is accepted while the core is in reset (doc/spec.rst, section 3.2); the
valid and ready outputs and `hreadyout` were checked for a register that
lasts into the first cycle of its domain's reset, and only `vtx_ready` had
one. The copy's bench sweeps the start of a core reset in `reset_core`,
failed on release 1.5's RTL and passes on the mended RTL. The patch is one
spare AND2 mapped by function, with the reset taken one inverter from the
synchronizer; the metal-only stage routes four nets with every other wire
held. The sign-off passed (run 33, which wrote its record) with its goals of
0 cells changed and 4 nets rerouted met, `vtx_ready` keeps its 530 ps output budget with
+234.1 ps at SS, the equivalence job proves ECO 3's netlist EQUIVALENT to
the mended RTL and finds release 1.5's NOT-EQUIVALENT at `vtx_ready`, and
every own check and the views' read-back passed on ECO 3's layout.

Closed in release 1.5 (`runs/r17_eco2.rst`): the unit benches of the AHB
slave and the assembler describe revision 3 on the main line, passed at
seeds 1 to 8 and failed on release 1.2's RTL, and the pending row for the
AHB bench is gone (`tb/pending` is empty); revision 4 in the specification,
the interface and integration notes, with findings R26 to R30 of the plan's
review and their tests (doc/design_review.rst); the patches of the RTL,
model, bench, cases and unit benches, applied to a copy, where the bench's
`keep_uncovered` run and both unit benches pass and fail on release 1.4's
RTL; the gate-level patch found by cones and mapped onto the spare kinds,
with enables and resets found by function and each gate on the nearest free
spare of its kind, and a spare buffer where a spare's output transition was
estimated past 70% of the limit; the metal-only stage on release 1.4's
routed database, which routes only the 56 nets whose pins change with every
other wire held and rebuilds its result byte for byte; the ECO's sign-off
with its goals (no cell added, removed, resized or moved; 56 nets rerouted
of at most 56) and the held bit's crossing entries in both modes; the
equivalence job, which proves the ECO's final netlist EQUIVALENT to the
patched RTL and finds release 1.4's NOT-EQUIVALENT at `hrdata[10]`; the
spare report with the used list; every other own check on the ECO's layout;
setup at SS of +102.0 ps and hold at FF of +13.9 ps, release 1.4's; the
views, with a LEF abstract equal to release 1.4's. Release 1.4's own items
(`runs/r15_release14.rst`) stay closed on its layout, which make still
builds from the sources.

Open:

- `ID` reads revision 4 in releases 1.5 and 1.6, so software cannot tell
  them apart; the difference shows only at the vertex port in the first cycle
  of a core reset.
- The reset sweep checks the rule in `reset_core` alone. The mid-traffic core
  resets of the other runs keep the bench's check from the sixth cycle of a
  reset on.
- ECO 3's mapper picks the reset branch by cell depth and distance, not by
  timing; the stage's timing and the sign-off judged the result. 22
  reset-tree endpoints behind the tapped inverter lost 9.7 to 16.1 ps of
  setup, each with +433.1 ps or more left.
- The copy's design file has twelve bench runs, like the main line's: the
  sign-off runs at most twelve, so the new `keep_uncovered` run takes the
  place of `cull_all` and runs its phases first, rather than being one run
  more (doc/verification.rst, section 8.1).
- The RTL patch writes the keep bit's held copy and core capture as
  registers on the ungated clock with their clock gates' enables, as the
  spare flops carry them, not as a fourth bit behind each gate. With the bit
  behind the gates, the equivalence job ended INCONCLUSIVE in five runs of
  up to 16 minutes (doc/spec.rst, section 8.4).
- 32 setup endpoints away from the patch lost 2 to 6.5 ps, each with
  +267.8 ps or more left, most likely by coupling to the new wires; this was
  not traced.
- The patch's drive estimate runs about a fifth below the timing, measured
  on the first ECO layout only; it lists `_0444_`, a net of release 1.4's
  cells, at 229 ps against its mark of 224 ps (246 ps in the flow's timing,
  within the 320 ps limit).
- The four spare flops that carry the new registers are on no scan chain,
  so scan neither loads nor observes them or the gates between the write of
  `CULL` and the cull.
- After ECO 2, 561 cells lie beyond the 27.05 ps budget from the nearest
  free NOR2, 247 from the nearest free flop, and 33 more for AO22, AND5 and
  AO32; a later metal-only change there has less margin.
- Lane counts. The plan accepts 1 to 3 lanes; only two are built. Any other
  value of `LANES` stops at elaboration, because the vertex and intersection
  schedules are written for two lanes.
- The RTL changed after the freeze at d20e9ea, for the review fixes R18 to
  R20 and for cull mode 3 (doc/design_review.rst), inside the frozen outline.
- `scan_en` is held by case analysis in both modes, so its switching is not
  timed by the sign-off. Timed with the case lifted on release 1.4's layout
  (run 26), its hold slack is -9.1 ps at SS and -17.0 ps at FF (-57.8 and
  -38.4 ps in run 20), at register file flops that take the enable straight
  from the pin's net, so the chip must switch it with the clocks stopped or
  between active edges (doc/integration.rst, section 6.3).
- The scan chains' hops are longer than release 1.1's, and the walk inside a
  clock branch was not shortened. The crossings were placed before the clock
  tree, without the clock arrivals.
- The sign-off DRC deck runs on 56 of the die's 280 windows. The router's own
  check of the filled layout covers the whole die and found no violation.
- The sign-off `rtl` check matches 26 of 43,458 compare points of the ECO
  (28 of 43,446 in release 1.4; the clip slots' inside and outside flags) by
  20,000 random cycles, not by proof. The project's equivalence job proves
  the netlists equal to the RTL, but leaves free the values that the clip
  engine reads past the end of an array in states where they are unused.
- One mutant survives, explained by reasoning only (doc/verification.rst).
- The far and guard-band comparison of `pc_clip_outcodes` repeats that of
  `pc_vertex_classify` in a two-stage form.
- The timing models leave out the exceptions given with `-through` or `-to`;
  doc/integration.rst (section 7.3) says what the chip must add. Their
  differences from the layout's own timing, measured on run 20
  (runs/r06_views.rst), were not traced; `make views-check` passes on release
  1.4's views and `make eco-views-check` on release 1.5's.
- The power-up run from random flip-flop and SRAM states runs in CI on the
  main line's sources, not on the ECO's copy, and not in the sign-off bench,
  whose simulator chooses its own start values.
- The first transfer after each reset (doc/integration.rst, section 5.3) is
  counted by `make reset-probe`. The counts of the earlier probe, which sat
  in the testbench, were not reproduced.
- Spare cells: the report reads connectivity from the DEF only, so a spare
  joined to a net in metal alone would be found by LVS, not by the report.
  The setup margin's own cost in area is not separated from the new
  netlist's. The insertion delay and skew rose by 3.8 and 7.1 ps against
  release 1.2, within their limits, for reasons not traced.
- For release 1.6 the duplicates tool lists three more pairs: ECO 3's make
  targets shaped like ECO 2's, the argument parsing of
  eco/eco3/ready_patch.py beside eco/spare_patch.py's, and the header parse
  of the equivalence job's renames beside its assignment's. Not refactored.
- The duplicates tool lists repeated report and picture boilerplate in the
  record scripts, the spare report and the spare picture, and for release
  1.5 three more pairs: a helper repeated in tests/test_equiv_spares.py, the
  write-out of eco/metal_finish.tcl beside flow/12_finish.tcl, and a gate
  evaluation of eco/netlist.py shaped like one of scripts/scan_shift.py. Not
  refactored.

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
tables again from a new build. Release 1.4's LEF abstract equals release
1.2's byte for byte (doc/integration.rst, section 12). `make eco-views`
writes release 1.5's views from the ECO's layout into build/eco/views with
the same scripts, and `make eco-views-check` reads them back and finds the
LEF abstract equal to release 1.4's byte for byte (doc/integration.rst,
section 13).

## Releases

A release is a commit of main, rebuilt from a fresh clone by `make signoff`
and then judged by `signoff run signoff/pevensey_clip.toml --release` on that
build, from release 1.5 on also by `signoff run
signoff/pevensey_clip_eco2.toml --release`, and from release 1.6 on by
`signoff run signoff/pevensey_clip_eco3.toml --release`. Releases are named by commit, since a fresh clone carries no tags.

| Release | Commit | Run | Setup at SS | Hold at FF | Hold buffers | Power (estimate) | Change |
|---|---|---|---|---|---|---|---|
| 1.0 | 09ad5f3 | 17 (`runs/r08_release.rst`) | +42.0 ps | +13.8 ps | 4,072 | 79.38 mW | First sign-off |
| 1.1 | de7ae5a | 19 (`runs/r10_release.rst`) | +33.9 ps | +13.4 ps | 4,284 | 79.40 mW | Fixed pin map |
| 1.2 | 3935a2b | 21 (`runs/r12_release.rst`) | +54.1 ps | +10.5 ps | 1,908 | 79.23 mW | Scan chains by clock branch |
| 1.3 | f0a7e70 | 24 (`runs/r14_release.rst`) | +26.1 ps | +10.5 ps | 1,908 | 79.20 mW | ECO 1: cull mode 3 culls every triangle, `ID` revision 3 |
| 1.4 | 504f96a | 27 (`runs/r16_release14.rst`) | +102.0 ps | +13.9 ps | 1,990 | 79.17 mW | New layout of the sources with cull mode 3, 86 spare clusters |
| 1.5 | 35bb81a | 31 (`runs/r18_release15.rst`) | +102.0 ps | +13.9 ps | 1,990 | 79.17 mW | ECO 2 in metal alone on release 1.4's layout: `CULL[3]`, `ID` revision 4, 20 spares used |
| 1.6 | e8c1d67 | 34 (`runs/r20_release16.rst`) | +102.0 ps | +13.9 ps | 1,990 | 79.18 mW | ECO 3 in metal alone on release 1.5's layout: `vtx_ready` closed with the core reset, one spare AND2 |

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
passed every release bar on that build (`runs/r12_release.rst`).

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

Release 1.4 lays out the sources, which now hold ECO 1's change, again in the
frozen outline, with 86 clusters of spare cells for metal-only changes
(`runs/r15_release14.rst`). Setup at SS is held to at least release 1.2's
+54.1 ps, and reads +102.0 ps. Release 1.4 is commit 504f96a. Run 27 built it
from a fresh clone with `make signoff` in 57 minutes: every stage's DEF, the
final netlist and SPEF, the LEF abstract and the timing models came out byte
for byte equal to run 26's, and the GDS equal but for its header dates; the
spare report passed after every stage, the sign-off gave `SIGNOFF PASS
pevensey_clip: 29 passed` with the record compared, and every own check
passed. `signoff run signoff/pevensey_clip.toml --release` then passed every
release bar on that build (`runs/r16_release14.rst`). The figures of the
targets above are that layout's. The commits after it add documents, the release record and a fix
to the integration figure scripts (`make integration-figures`), which failed
on the spare flops and which `make signoff` does not run.

Release 1.5 is release 1.4's layout with ECO 2 (`runs/r17_eco2.rst`): the
bit `CULL[3]` keeps triangles that cover no pixel centre, and `ID` reads
revision 4. 20 spare cells carry the change and 56 nets are routed again,
with no cell added, removed, moved or resized and every other wire held; the
LEF abstract is release 1.4's. Release 1.5 is commit 35bb81a. Run 31 built
it from a fresh clone with `make signoff` in 58 minutes: release 1.4's layout
and the ECO's came out byte for byte equal to the build of run 30 (the GDS
files but for their header dates), both sign-offs passed with their records
compared (`SIGNOFF PASS pevensey_clip: 29 passed`, `SIGNOFF PASS
pevensey_clip_eco2: 31 passed`), and every own check passed on both layouts.
`signoff run --release` then passed every release bar of both
configurations on that build (`runs/r18_release15.rst`). The figures of the ECO 2 column above are that layout's, and
the open items listed above stand in release 1.5. The commits after it add
documents and the release record.

Release 1.6 is release 1.5's layout with ECO 3 (`runs/r19_eco3.rst`):
`vtx_ready` falls with `idx_ready` and `tri_valid` at a core reset, and no
vertex is accepted while the core is in reset. One spare AND2 carries the
change and four nets are routed again, with no cell added, removed, moved or
resized; the LEF abstract is release 1.4's. The documents also state the
port and register timing bounds that they left open before (vertex rate,
`STATUS[0]` and the shortest `rst_n` pulse, the commit copy, the live
`STATUS` bits, the snapshot's age, the clock ratios and stopped clocks, the
idle readies and the front-facing bit). Release 1.6 is commit e8c1d67. Run
34 built it from a fresh clone with `make signoff` at eight threads in 66
minutes: release 1.4's layout and both ECOs' came out byte for byte equal to
the build of run 33 (the GDS files but for their header dates), the three
sign-offs passed with their records compared (`SIGNOFF PASS pevensey_clip:
29 passed`, `SIGNOFF PASS pevensey_clip_eco2: 31 passed`, `SIGNOFF PASS
pevensey_clip_eco3: 31 passed`), and every own check passed on the three
layouts. `signoff run --release` then passed every release bar of the three
configurations on that build (`runs/r20_release16.rst`). The figures of the
ECO 3 column above are that layout's, and the open items listed above stand
in release 1.6. The commits after it add the release record and this row.

## Use

The test command, which CI runs in about 5 minutes on a clean clone (299 s at
e8c1d67, with an empty HOME), is:

    make -j3 --output-sync=target ci

It runs `signoff` on the lock, design, bench and mutants, the power-up run
from random flip-flop and SRAM states under 16 seeds, the reference model's
tests and the reciprocal table check, synthesis and the layout flow through
detailed placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro, an unconnected supply or a spare cell
under the straps, and runs the spare report after the spare stage), the
equivalence proof of the placed netlist against the RTL with the spare cells
removed, `signoff run --early` on the placed DEF, the floorplan and scan
check, and the spare report's and equivalence job's tests (`make
spare-tests`). For release 1.5 it also patches the copy (`make eco-src`) and
runs the copy's bench through `signoff` on the ECO's configuration (`make
eco-bench`), the patched model's tests (`make eco-model-test`) and the two
changed unit benches at seeds 1 to 5 (`make eco-unit-benches`), and for
release 1.6 it patches ECO 3's copy and runs its bench through `signoff` on
ECO 3's configuration (`make eco3-bench`). With `-j3`
the bench and the layout run side by side, each target's output kept
together.

`make signoff` rebuilds everything from a clean checkout: release 1.4's
layout to GDS and its hand-off views, with the spare report after every
stage from the spare stage on, then the ECO's patch and metal-only stage on
it, then ECO 3's patch and metal-only stage on ECO 2's layout. It runs the
full sign-off and the project's own checks on release 1.4's final layout,
then `signoff run signoff/pevensey_clip_eco2.toml` and `make eco-own-checks`
and `make eco-views-check` on ECO 2's, and `signoff run
signoff/pevensey_clip_eco3.toml`, `make eco3-own-checks` and `make
eco3-views-check` on ECO 3's. The ECO's steps
have targets of their own: `make eco-synth` synthesizes the copy, `make
eco-patch` maps the patch onto the spares and checks that it gives the
committed `eco/spare_assignment.tsv`, `make eco-layout` runs the metal-only
stage, `make eco-equiv` and `make eco-equiv-base` run the equivalence job on
the ECO's netlist and on release 1.4's, `make eco-spare-report` runs the
spare report with the used list, `make eco-slacks` compares every endpoint of
both layouts, and `make eco-picture` draws the used spares and their nets
(doc/images/eco2_patch_r30.png and eco2_die_r30.png). ECO 3 has the same
targets under the prefix `eco3-` (`make eco3-patch` maps the mask with
`eco/eco3/ready_patch.py` and checks the committed
`eco/eco3/spare_assignment.tsv` and `eco/eco3/renames.tsv`; pictures in
doc/images/eco3_patch_r33.png and eco3_die_r33.png).

`make unit-cells` counts the synthesized cells of each unit, and `make
floorplan-picture` draws the units, SRAMs and clock trunk after the clock
tree (doc/images/floorplan.png), `make edge-pictures` the port cells beside
the west and east pins (doc/images/edge_west.png and edge_east.png), `make
scan-picture` the scan flops by chain, `make spare-picture` the spare
clusters and one cluster close up (doc/images/spare_cells_r26.png and
spare_cluster_r26.png) and `make congestion-picture` the global route's
congestion. `make hold-buffers` classes the hold buffers of a finished layout
by stage and endpoint, with their area and their power from the sign-off
report. `make` alone builds the placed design, its picture and the
floorplan check.

Releases 1.2 and 1.3 rebuild from their commits (3935a2b and f0a7e70) with
`make signoff` in a fresh clone, and release 1.3's commit also holds ECO 1's
patches, stage, make targets and configuration. Their testbench is not the
one that the lock now holds: release 1.2's has eleven runs and no `ID` check,
and release 1.3's reads its cases from the patched copy under build/. Their
`signoff lock`, and the lock check of their sign-off, therefore fail against
today's lock.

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
| `doc/verification.rst` | Bench runs, unit benches, surviving mutants, own checks, the checks of each release |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | Bit-exact reference model and the reciprocal table generator |
| `tb/`, `tests/cases/` | Top-level and unit testbenches, generated stimulus and expected beats |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages and their settings |
| `scripts/` | The project's own checks |
| `views_check/` | Read-back of the hand-off views |
| `signoff/` | Sign-off configurations of release 1.4's layout, of ECO 2 and of ECO 3, and the locked limits |
| `runs/` | Table and records of the layout runs |
| `eco/` | ECO 2: patches of the RTL, model, bench and unit benches, the copy's design file, the patch mapper and its generated spare assignment, the metal-only stage, the picture and the endpoint comparison; `eco/eco3/`: ECO 3's patches, design file, mapper and its generated spare assignment and renames |
| `tools/` | Tool layer: make include, synthesis script, equivalence job |
