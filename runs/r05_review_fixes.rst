.. ===========================================================================
..  r05_review_fixes.rst
..  SRAM supply stacks, review fixes and outline
.. ===========================================================================

=================================================
Runs 9 to 12: SRAM supply stacks and review fixes
=================================================

Runs 9 to 12 follow the first sign-off. They take the static IR drop from
7.34% to within its limit, carry the RTL changes of review findings R18 to R20
(doc/design_review.rst) through the whole flow, and hold the floorplan to the
outline fixed at RTL freeze.

SRAM supply stacks
==================

The current map of run 8 showed each SRAM's whole supply current in four via
stacks a rail. The SRAM supply stripes run on M4 in the direction of M8, and
the M8 straps over the SRAM row left room for a stack from M4 to M9 only
where a strap of the same net lay. A grid-only analysis of the floorplan,
with 6 mW in each SRAM and nothing else, confirmed the cause before any
layout run.

.. table:: Grid-only analysis of the floorplan, 6 mW in each SRAM (not a sign-off figure)

   ===========================  ==========  ==========
   Grid over the SRAM row       VDD drop    VSS drop
   ===========================  ==========  ==========
   M8 straps (runs 7 and 8)     104 mV      275 mV
   no M8 straps                 15 mV       7 mV
   ===========================  ==========  ==========

Run 9 is the layout flow on commit 3548e4f, the RTL of run 8 with the M8
straps removed, followed by the sign-off command with ``--only
grid,routing,drc,power,ir``. Every M9 strap now joins each SRAM stripe that
it crosses, 18 stacks a strap on a 64 x 64 SRAM. The router and the deck
found no violation, and the drop fell within its limit.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   ir  drop/VDD  1.6306 % (at most 2), 10.3 mV at u_clip.u_poly0.u_macro
       drop/VSS  1.2683 % (at most 2), 7.99 mV at u_clip.u_poly2.u_macro

The two pending rows of the IR drop were then removed.

Review fixes
============

R18 to R20 changed the assembler, the vertex store and the clip engine
(commits 5e7f91e, 7eab655 and ea5decc). Run 10 is ``make signoff`` on a clean
checkout of commit 77a160e, which holds them. It took 50 minutes 47 seconds.

.. code-block:: text

   FAIL  ir      drop/VDD: 2.0486 % (at most 2), 12.9 mV at u_clip.u_poly0.u_macro
   FAIL  record  setup_slack_ns: 0.042547, recorded as 0.013213 (within 0.0235)
   SIGNOFF FAIL pevensey_clip (not signed off): 26 passed; failed: ir, record

The floorplan still sized the die from the cell area, and the RTL had grown by
about 370 cells, so the die came out 197.262 x 131.490 um instead of the
196.452 x 130.950 um fixed at RTL freeze. The SRAM row, which is aligned to
the east edge of the core, moved 0.81 um against the M9 straps, which are
aligned to the west edge. The current of ``u_clip.u_poly0`` was the same as in
run 9 (9.05 mA through 18 stacks), but its drop rose from 10.3 to 12.9 mV.
The setup slack moved by more than the record allows because it improved,
from +13.2 to +42.5 ps.

The floorplan now takes the frozen outline from flow/settings.tcl and stops if
the RTL outgrows it by more than two points of starting utilization (commit
78b203a). The sign-off mutants of run 10 also left one new survivor, a bit of
the far-plane comparison of ``pc_clip_outcodes``. The bench gained cases that
reach it (commit fbb4cb6), and a copy of the RTL with that bit forced fails
them.

.. table:: Runs 9 and 10 against run 7

   ===================================  ===============  ===============  ===============
   Figure                               Run 7            Run 9            Run 10
   ===================================  ===============  ===============  ===============
   Commit                               8a2c7c6          3548e4f          77a160e
   Die (um)                             196.452 x        196.452 x        197.262 x
                                        130.950          130.950          131.490
   Synthesized cells                    70,593           70,593           70,966
   Setup slack, SS (ps)                 +13.2            +17.8 (flow)     +42.5
   Hold slack, FF (ps)                  +6.4             +7.7 (flow)      +7.8
   Router violations, DRC               0, 0             0, 0             0, 0
   Static IR drop, VDD and VSS          7.34%, 8.03%     1.63%, 1.27%     2.05%, 1.93%
   ``clip_one_plane_cycles``            58               58               59
   ===================================  ===============  ===============  ===============

Outline held
============

Run 11 is ``make signoff`` on a clean checkout of commit 78b203a, with the
outline of RTL freeze (41 minutes 51 seconds at THREADS=8). The die is again
196.452 x 130.950 um, the floorplan starts at 52.7%, and the drop is back to
run 9's figures at the same SRAM current. Every check passed but the record.

.. code-block:: text

   PASS  ir      2 of 2 items passed
   FAIL  record  setup_slack_ns: 0.04209, recorded as 0.013213 (within 0.0235)
   SIGNOFF FAIL pevensey_clip (not signed off): 27 passed; failed: record

The setup slack at SS improved from +13.2 to +42.1 ps with the new RTL and
floorplan, which is more than the 2% of the period that the record allows.
The project's own checks all passed: scan shift through the eight chains
(1,901 to 1,904 flops on ``clk``, 596 on ``hclk``), the X check on the RTL and
the final netlist, SLVT share 4.4%, aspect 1.5002 with 61.3% final
utilization, and clock insertion 279.2 ps with 38.5 ps of skew.

.. table:: Main figures of run 11

   ========================================  ==================================
   Figure                                    Value
   ========================================  ==================================
   Setup slack, func, SS / TT / FF           +42.1 / +239.2 / +310.0 ps
   Hold slack, func, SS / TT / FF            +26.8 / +17.6 / +4.3 ps
   Setup slack, shift, SS                    +814.5 ps
   Port-register skew, clk, SS               18.3 ps
   Clock pin slew                            31.5 ps
   Synthesized cells                         70,966 (13,921 registers)
   Placed cells, cell area                   81,418, 12,146 um2
   Die                                       196.452 x 130.950 um, 25,725 um2
   Wire length, vias                         773,720 um, 1,055,307
   Router violations, DRC                    0, 0 (74,766 stock markers)
   Power on the workload                     79.35 mW (60.68 mW in the SRAMs)
   Static IR drop                            1.63% VDD, 1.27% VSS
   Coverage, lines and branches              99.16%, 97.93%
   Mutants, all and control                  96.7%, 100%
   ========================================  ==================================

The hold slack at FF is the thinnest margin, 4.3 ps on top of the 8 ps of
hold uncertainty.

Run 12 is the sign-off command alone with ``--record`` on the layout of run
11, from a checkout of the same commit (34 minutes 43 seconds). It wrote
runs/signoff.csv with the figures of run 11, and ended

.. code-block:: text

   SIGNOFF PASS pevensey_clip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Run 13 is ``make signoff`` on a clean checkout of commit 018ac4f, which adds
runs/signoff.csv and the hand-off views to run 11's commit (51 minutes 5
seconds, beside a CI run). Its layout came out equal to run 11's, figure for
figure, and it ended

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

with every one of the project's own checks passing, as in run 11.

Hand-off views
==============

``make views``, which ``make signoff`` now runs, wrote the views of the run 11
layout again in run 13. The register file's read ports, with the flow's own
timing on extracted wires at SS, are these.

.. code-block:: text

   Port  Operand         Slack (ps)  Worst path start
   0     lane 0 a              93.7  u_vertex.bundle_lane_ops[124]$_DFFE_PP_/QN
   1     lane 0 b              98.2  u_vertex.bundle_lane_ops[84]$_DFFE_PP_/QN
   2     lane 0 c              88.3  u_vertex.bundle_lane_ops[50]$_DFFE_PP_/QN
   3     lane 1 a              89.4  u_clip.bundle_lane_ops[259]$_DFF_P_/QN
   4     lane 1 b              94.3  u_vertex.bundle_lane_ops[217]$_DFFE_PP_/QN
   5     lane 1 c              85.4  u_clip.bundle_lane_ops[259]$_DFF_P_/QN
   6     reciprocal            67.6  u_clip.recip_valid$_DFF_P_/QN

Every worst path starts at a client's bundle register and runs through the
read index decode and the read multiplexer into the operand register. The
timing models leave out exceptions given with ``-through`` or ``-to``, so they
may be tighter than the block.
