.. ===========================================================================
..  r15_release14.rst
..  Release 1.4, a new layout with spare cells
.. ===========================================================================

=====================================================
Runs 25 and 26: release 1.4, new layout, spare cells
=====================================================

Release 1.4 lays out the sources again in the frozen outline. The sources
took release 1.3's change at commit f607283 (cull mode 3, ``ID`` revision 3),
and the layout now carries the spare cell clusters of doc/spec.rst, section
8.3. Run 25 was the first layout of the new sources, with a grid of ten by
eight clusters and no setup margin in the repairs, judged by a partial
sign-off. Run 26 is the layout of commit 504f96a, with the grid of ten by
nine, the flop in the middle of each cluster and a setup margin of 50 ps, and
``signoff run signoff/pevensey_clip.toml --record`` on its build.

1. Sources
==========

On commit f607283 ``signoff run --only lock,design,bench`` passed 16 of 16
bench items, all twelve runs, with ``strip_cycles_per_triangle`` 3 and
``clip_one_plane_cycles`` 59. The locked AHB unit bench (``make -C
tb/unit/ahb``) fails on the new sources, as it must, since it expects
revision 2 and mode 3 applied as mode 0:

.. code-block:: text

   FAIL 189000  reset value: 0x02c reads 0x50430300, expected 0x50430200
   FAIL 304000  read-only ID: 0x02c reads 0x50430300, expected 0x50430200
   FAIL 1629000  random commit 3: core registers and active configuration

It stands in ``tb/pending`` as a row of the project's own. The assembler's
unit bench passed at seed 1 (``BENCH PASS``), although its reference culls
nothing in mode 3, so its random phases did not catch the change at that seed.

2. Run 25: the first layout
===========================

Run 25 placed 76 clusters of 18 cells (ten columns by eight rows, with the two
rows inside the SRAM row moved into the channels) and repaired setup to 0 ps
on the flow's estimate, as release 1.2 did. The flow read +28.0 ps at SS
after the hold repair. ``signoff run --only lock,design,corners,parasitics,slack``
on its final layout gave:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 639 s
           fail SS: 228 of 83186 loaded nets have no or partial parasitics
           (unrouted or open?): spare_00_tie_a, spare_00_tie_b, ...
   PASS  slack        36 of 36 items passed, 642 s
   figures: period_ns=1.176 setup_slack_ns=0.039087 hold_slack_ns=0.013799

Two causes were found.

- Each tie net had the name of its tie cell, so the SPEF node
  ``spare_01_tie_c:5`` read as pin 5 of that cell, and the timer dropped the
  net's parasitics. The nets are now named ``spare_NN_low_a`` for the tie cell
  ``spare_NN_tie_a``.
- Setup at SS was +39.1 ps, below release 1.2's +54.1 ps. The sign-off's worst
  path was lane 1's product carry chain into ``e2_product[46]`` (+39.1 ps),
  and the next the lane tag into ``u_clip.u_poly0`` (+47.1 ps). The flow's
  own worst was lane 0's operand select, ``operand_b[30]`` (+28.8 ps), whose
  select net ran through four x1 and x2 inverters at fanouts of 10 to 13 and
  slews near 100 ps. Repair had left all of them, since their slack was
  positive. The flow read 11 to 18 ps below the sign-off on release 1.2 and on
  this layout, so setup is now repaired 50 ps above zero at the clock tree and
  the global route, and the hold repair keeps that margin.

The spare report of the tree stage also failed the budget: the worst cell lay
19.3 um from the nearest flop, 27.2 ps against 27.05 ps. The worst cells stood
under the shorter SRAMs, between the channels, and at the core's west edge.
The grid went to nine rows of 14.07 um, which puts a row of clusters just
below the SRAM row, and the flop moved to the middle of its cluster.

3. Run 26: sign-off
===================

Run 26 built commit 504f96a's sources with THREADS=8. The whole flow took
about 11 minutes, and the spare report passed after every stage from the
spare stage on. ``signoff run signoff/pevensey_clip.toml --record`` took 42
minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1556 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2005 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pevensey_clip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks passed on the final netlist, DEF and database
(``make own-checks`` with the final files, as ``make signoff`` runs them),
and ``make views`` and ``make views-check`` passed. The table compares run 26
with release 1.2 (run 20) and with ECO 1 (run 23). Power, IR drop and the SRAM
paths are estimates, because the SRAM views are typical only.

.. table:: Release 1.4 against releases 1.2 and 1.3

   ==========================================  ==================  ==================  =====================
   Figure                                      Run 20 (1.2)        Run 23 (1.3)        Run 26 (1.4)
   ==========================================  ==================  ==================  =====================
   Setup at SS, func and shift                 +54.1, +767.3 ps    +26.1, +767.1 ps    +102.0, +786.9 ps
   Hold at FF, TT and SS                       +10.5, +18.4,       as run 20           +13.9, +21.4,
                                               +29.0 ps                                +31.1 ps
   Hold buffers (``make hold-buffers``)        1,908               1,908               1,990
   Of them on scan hops across branches        19                  19                  19
   Scan crossings, ``clk`` and ``hclk``        108 and 8           108 and 8           108 and 8
   ``clk`` insertion delay and skew at SS      285.9, 35.0 ps      as run 20           289.7, 42.1 ps
   SLVT share of cells                         3.6%                3.6%                4.0% (3.9% with
                                                                                       the spares)
   Utilization at the floorplan                52.7%               52.7%               52.7% (53.3% with
                                                                                       the spares)
   Final utilization                           61.1%               61.1%               61.2% (61.8% with
                                                                                       the spares)
   Synthesized cells (sign-off count)          70,966              70,843              70,843
   Cell area, sign-off                         12,093.8 um2        12,094.7 um2        12,278.4 um2
   Spare cells                                 none                none                1,548, 164.3 um2
   Wire length                                 738,652 um          738,795 um          752,556 um
   Power, bench workload (estimate)            79.23 mW            79.20 mW            79.17 mW
   Static IR drop, VDD and VSS (estimate)      1.63%, 1.27%        1.63%, 1.27%        1.63%, 1.27%
   DRC judged, LVS, antenna                    0, clean, none      0, clean, none      0, clean, none
   ==========================================  ==================  ==================  =====================

Setup at SS rose from +54.1 to +102.0 ps, above the floor of release 1.2's
+54.1 ps that a metal-only change needs. The sign-off's cell area rose by
184.6 um2 (1.5%), of which 164.3 um2 are the spares and 20.3 um2 the new
netlist and the margin together, and the hold buffers by 82, still under
2,142. The five worst setup
paths at SS lie within 7 ps of one another, in the cull, the reciprocal, lane
0's product, the clip engine's bundle and again the cull, which is what a
margin on every path leaves:

.. code-block:: text

   +102.0 ps  u_assembler.u_cull.y10_digits_q[20] -> u_cull.partial_q[0][17]
   +106.6 ps  u_exec.u_recip.e2_curve_carry[13] -> u_recip.e3_sum[16]
   +106.8 ps  u_exec.g_lane[0].u_lane.e1_product_carry[0] -> e2_product[46]
   +107.0 ps  u_clip.vertex_count[1] -> u_clip.bundle_lane_ops[113]
   +108.6 ps  u_assembler.u_cull.x20_q[3] -> u_cull.partial_q[0][22]

The worst hold paths at FF are inside one clock branch each:

.. code-block:: text

   +13.9 ps  u_assembler.u_cull.x10_q[8] -> u_cull.x10_q[10]
   +14.3 ps  u_clip.state[0] -> u_clip.state[2]
   +14.5 ps  u_assembler.u_cull.x20_q[11] -> u_assembler.stage1_token[0]

The hold buffers by stage and class follow (``make hold-buffers``).

.. table:: Hold buffers of run 26

   ==========================  =====  ===============  ===========  =====
   Class                       Tree   Global route     Hold repair  Total
   ==========================  =====  ===============  ===========  =====
   Scan hop, one branch        48     170              280          498
   Scan hop, across branches   1      9                9            19
   Functional data pin         283    393              90           766
   SRAM pin                    374    115              36           525
   Other and mixed             119    17               46           182
   Total                       825    704              461          1,990
   ==========================  =====  ===============  ===========  =====

4. Spare cells
==============

The layout holds 86 clusters, 1,548 cells (1,204 gates, 86 flops and 258 tie
cells) and 164.3 um2. 80 flops are on ``clk`` and 6, in the AHB slave's
region, on ``hclk``. The spare cells draw 69.1 uW on the bench workload, of
which 67.5 uW in the flops' clock pins (estimate, from the sign-off power
table). The spare report measured the distance from each of 80,236 standard
cells to the nearest spare of each kind. The three kinds with the least room
are in the table below.

.. table:: Worst distance to a spare and its wire cost, by stage (budget 27.05 ps)

   ================  ==================  ==================  ==================
   Stage             Flop (SDFHx1)       OA332x1             BUFx2
   ================  ==================  ==================  ==================
   Spare stage       18.5 um, 26.0 ps    18.1 um, 22.8 ps    17.7 um, 10.9 ps
   Detailed place    16.9 um, 23.6 ps    17.3 um, 21.8 ps    18.4 um, 11.4 ps
   Tree to final     17.1 um, 23.9 ps    17.3 um, 21.8 ps    18.5 um, 11.5 ps
   ================  ==================  ==================  ==================

The 95th percentile lies between 13.8 and 14.0 um for every kind. The spare
stage's figures are not judged, because cells overlap before legalization.
From detailed placement on, no spare moved, lost a tie, was resized or drove
a load. On release 1.2's final DEF the report fails with ``FAIL no spare
cells: no component is named spare_*``. The picture (``make spare-picture``)
shows every cluster, numbered, with the SRAMs in blue and the strips under
the M9 straps at the region edges in black.

.. figure:: ../doc/images/spare_cells_r26.png
   :alt: The 86 spare clusters of run 26 over the die

   Spare clusters of run 26, each in yellow with its number

.. figure:: ../doc/images/spare_cluster_r26.png
   :alt: Cluster 45 close up, with its tie cells and tie nets

   Cluster 45: the gates and flop in yellow, the three tie cells in red and
   their routed tie nets in cyan

The equivalence job removed 1,548 instances from its copy of the placed
netlist, as many as the report counts. The LEF abstract of run 26 equals
release 1.2's byte for byte, since the pins, outline, supply straps and
obstructions are unchanged.

5. Not done or not met
======================

- The margin's own cost in area is not separated from the new netlist's,
  since no layout of the final grid was made without the margin.
- The insertion delay rose by 3.8 ps and the skew by 7.1 ps against run 20,
  within their limits. The cause was not traced.
- The assembler's unit bench did not meet mode 3 at seed 1, and no other seed
  was run.
- The spare report reads connectivity from the DEF only, so a spare joined to
  a net in metal alone would be found by LVS, not by the report.
