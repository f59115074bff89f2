.. ===========================================================================
..  r11_scan_order.rst
..  Scan chains ordered by clock branch
.. ===========================================================================

===============================================
Run 20: scan chains ordered by clock branch
===============================================

Release 1.1 stitched each scan chain by place alone: the scan flops of
``clk`` were cut into seven stripes from west to east and each stripe was
walked up and down in bands of 10.8 um. Consecutive flops of a chain then hung
on different clock gates, and a scan hop, which has no logic between QN and
SI, took the skew between two gated branches on the clock-to-output delay
alone. The hold repair buffered those hops in every run. Since commit 011aa6e
the chains are ordered by clock branch (doc/spec.rst, section 8.2). The RTL,
the outline, the pin map and the limits are those of release 1.1.

Run 20 is the layout of commit 011aa6e, built at THREADS=8 from the stages of
run 18 up to global placement, which the change does not touch, and judged by
``signoff run signoff/pevensey_clip.toml --record`` and the project's own
checks on that build. It is compared below with run 18, the layout of release
1.1.

1. Hold buffers of release 1.1
==============================

``make hold-buffers`` (``scripts/hold_buffers.py``) classes every hold buffer
of a finished layout by the stage that added it, which is the first stage DEF
that holds it, and by the endpoint that it serves. Its output is followed
through further hold buffers to the first other pin. A scan hop is classed by
the clock branches of its launching and capturing flops, the branch being the
clock gate nearest the flop's clock pin, or the clock port. Area is the cell's
LEF size, and power the sign-off command's per-instance figure with the
bench's activity, so it is an estimate. On the final layout of run 18 it gave
the following counts.

.. table:: Hold buffers of run 18 (release 1.1) by endpoint and stage

   ==========================  ======  ============  ============  =====
   Endpoint                    Tree    Global route  Routed wires  Total
   ==========================  ======  ============  ============  =====
   Scan hop, one branch        52      123           191           366
   Scan hop, across branches   571     1,211         840           2,622
   Functional data pin         372     225           110           707
   SRAM pin                    336     41            6             383
   Other                       99      39            27            165
   Mixed                       0       31            10            41
   Total                       1,430   1,670         1,184         4,284
   ==========================  ======  ============  ============  =====

The 4,284 buffers take 343.8 um2 and 176.9 uW (estimate), 0.27% of the
65.90 mW that the per-instance table sums to. Scan hops across branches hold
2,622 of them (61%), 209.9 um2 and 72.2 uW, so the target of the release stays
at most 2,142 buffers in all. Other is mostly logic gates in the order buffer,
the vertex stores and the AHB slave, 24 input port buffers, and 26 buffers
between a ``scan_in`` pin and the first flop of its chain. Mixed buffers drive both a scan input and
functional logic. The script stops on a missing stage, a buffer that reaches
no endpoint, an unread line or a buffer missing from the power table, and its
tests (``tests/test_hold_buffers.py``) make each of these faults.

2. Chains by clock branch
=========================

``flow/7_scan_stitch.tcl`` now groups each clock's scan flops by the driver of
their clock pin, which before the tree is a clock gate or the clock port. Each
group is walked by place as before. The groups follow one another from the
first chain's ``scan_in``, each next group being the one whose walk starts
nearest the end of the last, and the order is cut into equal chains. The pins,
the eight chains, their clocks and the rule that no chain ends on a
synchronizer's first stage are kept. ``clk`` has 109 branches and ``hclk`` 9,
so the chains can cross no fewer than 108 and 8 times.

.. table:: Chains before and after (flops and crossings between clock branches)

   =====  =====  ==============  ==============  ==============  ==============
   Chain  Clock  Flops, run 18   Crossings, 18   Flops, run 20   Crossings, 20
   =====  =====  ==============  ==============  ==============  ==============
   0      clk    1,904           193             1,903           27
   1      clk    1,904           356             1,904           43
   2      clk    1,904           471             1,903           33
   3      clk    1,904           1,151           1,904           0
   4      clk    1,904           1,450           1,903           0
   5      clk    1,904           673             1,904           0
   6      clk    1,901           107             1,904           5
   7      hclk   596             342             596             8
   All           13,921          4,743           13,921          116
   =====  =====  ==============  ==============  ==============  ==============

The order was set after global placement, before the clock tree, so the
arrivals were not known and the direction of the 116 crossings was not chosen
from them. The floorplan check (``make check-floorplan``, in CI) now holds
the placed layout to the table of the specification: each chain on its clock,
lengths within two flops, each branch in one run but where a chain ends, and
no more crossings than the table gives. On the placed DEF of run 18 it failed
with 21 faults, among them::

   FAIL chain 3 crosses between clock branches 1151 times, specified at most 0
   FAIL chain 6 has 1901 flops, specified 1904
   FAIL clock branch clk is split into 515 runs in chains 0, 1, 2, 3, 4, 5, 6, not only where one chain ends and the next begins
   FAIL the clk chains hold 1901 to 1904 flops, more than 2 apart

``tests/test_check_floorplan.py`` stitches chain 1 of the placed layout again
by place alone, which gives it 1,265 crossings, and the check fails on it.

The scan flops of both layouts are shown below in the color of their chain,
drawn by ``make scan-picture``. In run 18 the ``clk`` chains are seven
stripes from west to east. In run 20 chains 3 to 5 hold the ungated flops in
three bands across the core, chain 2 follows the execution core along the
south edge, and chains 0 and 1 hold the gated registers of the clip engine.

.. figure:: ../doc/images/scan_chains_r18.png
   :alt: Scan flops of run 18 colored by chain

   Scan chains of run 18, release 1.1

.. figure:: ../doc/images/scan_chains_r20.png
   :alt: Scan flops of run 20 colored by chain

   Scan chains of run 20

3. Hold paths at the tree and at global route
=============================================

The hold slack at FF of every register data pin was read by ``make
stage-hold`` (``scripts/stage_hold.tcl`` and ``scripts/stage_hold.py``), in a
timing session on the database of each stage, with the stage's own wire model:
placement estimates after the tree, global-route estimates after global route,
and the flow's extraction of the routed wires before and after the repair on
them. The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The flow reads them again
after building the tree, so the tree's sessions read them again on the
estimated wires, while the later sessions keep the choice made on loading,
before any wire, as the flow's stages do. Endpoints are classed as in section
1, the data pins (D) apart from the scan inputs (SI), and the first scan input
of each chain is left out. The rows of run 18 come from the same target with
``RECORDS_FLOW_DIR`` set to that build's flow folder. Each cell gives the count
of endpoints below 12 ps and the worst slack.

.. table:: Hold endpoints at FF below 12 ps, and the worst slack (ps), by stage

   ==========================  ==============  ==============  ==============  ==============
   Endpoints                   Tree            Global route    Routed          Routed, after
                                                                               repair
   ==========================  ==============  ==============  ==============  ==============
   Run 18, SI across branches  218, +10.0      3, +10.4        33, +7.8        0, +17.6
   Run 18, SI in one branch    26, +10.1       4, +10.9        3, +10.9        0, +13.8
   Run 18, D                   87, +10.1       0, +12.7        0, +12.8        0, +16.4
   Run 20, SI across branches  0, +13.1        0, +16.4        0, +15.3        0, +25.7
   Run 20, SI in one branch    33, +10.2       1, +11.1        11, +8.8        1, +11.0
   Run 20, D                   102, +9.5       0, +13.7        0, +14.3        0, +20.2
   ==========================  ==============  ==============  ==============  ==============

The repairs before routing keep a margin of 10 ps, set in run 14 because the
routed clock tree moved two gated branches up to 11 ps apart against the
estimate (``runs/r07_hold_eco.rst``). The change of each endpoint's slack from
global route to the routed wires, for endpoints below 30 ps at global route,
was the following.

.. table:: Hold slack at FF, routed less global route (ps)

   ==========================  =====  =====  =====  ======  =====  =====
   Endpoints                   Count  Worst  5%     Median  95%    Best
   ==========================  =====  =====  =====  ======  =====  =====
   Run 18, SI across branches  3,125  -12.9  -5.2   +0.9    +10.2  +25.7
   Run 18, SI in one branch    4,120  -8.9   -1.4   +0.2    +2.3   +12.2
   Run 18, D                   709    -9.7   -2.5   +0.7    +9.9   +20.7
   Run 20, SI across branches  15     -9.7   -9.7   +1.4    +8.4   +19.2
   Run 20, SI in one branch    6,077  -8.8   -1.5   +0.2    +2.1   +10.7
   Run 20, D                   676    -7.8   -4.3   0.0     +7.1   +21.3
   ==========================  =====  =====  =====  ======  =====  =====

A hop inside one branch moves by 1.5 ps or less in 95 cases of 100, but a few
still lose up to 8.8 ps, and data pins up to 7.8 ps. A smaller margin before
routing would leave those to the repair on the routed wires, which reroutes
every net it touches. The margins and the buffer cells of the hold repair are
therefore kept: 10 ps before routing and 12 ps on the routed wires, with
BUFx2 and BUFx4. The repair on the routed wires stopped at +11.0 ps on one
scan hop inside the clip engine's branch (``u_clip.walk_index[3]``, warning
RSZ-0064), below its margin of 12 ps. Sign-off reads +10.5 ps at FF, the
worst hold slack of the block, against +13.4 ps in run 18.

4. Before and after
===================

The table compares run 20 with run 18. Slack, area, wire length, power and IR
drop are the sign-off command's, from ``signoff run --record`` on each build,
the hold buffers those of ``make hold-buffers``, and the length of the scan
hops, between the origins of consecutive flops in the placed DEF, that of
``make scan-hops`` (``scripts/scan_hops.py``). Power rests on the
typical-only SRAM views and is an estimate.

.. table:: Run 18 (release 1.1) against run 20 (chains by clock branch)

   ===============================================  =======================  =======================
   Figure                                           Run 18                   Run 20
   ===============================================  =======================  =======================
   Hold buffers: tree, global route, routed wires   1,430, 1,670, 1,184      797, 581, 530
   Hold buffers in all                              4,284                    1,908
   On scan hops across branches                     2,622                    19
   On scan hops in one branch                       366                      421
   On data pins, SRAM pins, other and mixed         707, 383, 165, 41        747, 526, 195, 0
   Hold buffers: area (um2), power (uW, estimate)   343.8, 176.9             155.0, 129.5
   Placed cells                                     82,623                   80,343
   Cell area (um2)                                  12,277.5                 12,093.8
   Utilization, final                               61.8%                    61.1%
   Wire length (um), vias                           757,509, 1,055,805       738,652, 1,031,862
   Power (mW, estimate)                             79.40                    79.23
   Of which SRAMs, clock, sequential, logic         60.67, 5.55, 8.24, 4.94  60.67, 5.48, 8.24, 4.85
   Leakage (mW)                                     2.08                     2.05
   Setup slack at SS, TT, FF, func (ps)             +33.9, +318.0, +386.6    +54.1, +313.9, +384.2
   Setup slack at SS, TT, FF, shift (ps)            +817.9, +901.0, +941.3   +767.3, +893.1, +942.4
   Hold slack at SS, TT, FF, both modes (ps)        +32.2, +21.7, +13.4      +29.0, +18.4, +10.5
   Clock insertion delay, skew at SS (ps)           289.9, 46.5              285.9, 35.0
   Global route, first pass: edges over capacity    5,439 (5,964)            4,136 (4,443)
   Global route, after repair: edges over capacity  3,844 (4,170)            4,546 (4,878)
   Edges short of raw capacity                      0                        0
   Scan hops, Manhattan length (um)                 47,371                   57,392
   Router violations, judged DRC markers            0, 0                     0, 0
   Static IR drop, VDD and VSS (estimate)           1.63%, 1.27%             1.63%, 1.27%
   ===============================================  =======================  =======================

Edges over capacity are gcell edges over the adjusted capacity, with the
tracks over in parentheses.

The hold buffers fell by 2,376 to 1,908, below the release's target of at
most 2,142. Those on scan hops across branches fell from 2,622 to 19, which
serve some of the 116 crossings that remain. The other classes changed by a
few tens with the new placement, but for the SRAM pins, which took 143 more,
nearly all at the tree stage. That rise was not traced. Placed cells fell by
2,280 and power by 0.17 mW, of which 0.05 mW in the hold buffers (estimates).

Setup at SS rose by 20.2 ps. The worst path is of the same kind as run 18's,
inside the clip engine from ``u_clip.inside_plane[5]`` to
``bundle_lane_ops[118]`` and limited by its logic depth, so the gain comes
with the new placement, and was not traced further. Hold at FF fell from
+13.4 to +10.5 ps, at the scan hop from ``u_clip.inside_plane[5]`` to
``u_clip.walk_index[3]`` inside one branch that section 3 names. It is still
met.

Scan wiring grew, because the flops of one gate are spread wider than a
stripe of the old order: the chains' hops add up to 57,392 um against
47,371 um, and to 13,544 um against 8,620 um in the execution core's rows.
The global route shows it. Its first pass had 24% fewer edges over the
adjusted capacity, but after the repairs 18% more, in the columns over the
execution core. Every edge kept free tracks, and detailed routing ended with
no violation. The congestion maps after the repairs follow, each gcell edge
over its adjusted capacity in yellow to red (horizontal) or blue (vertical),
by 1 to 2, 3 to 4 and 5 or more tracks, drawn by ``make congestion-picture``.

.. figure:: ../doc/images/congestion_r18.png
   :alt: Global-route congestion of run 18

   Congestion after the global route's repairs, run 18

.. figure:: ../doc/images/congestion_r20.png
   :alt: Global-route congestion of run 20

   Congestion after the global route's repairs, run 20

5. The scan enable
==================

``scan_en`` is held by case analysis in both modes. Timed with the case
lifted in mode ``shift``, as ``scripts/integration_timing.tcl`` does, its
worst hold slack was -28.9 ps at SS and -22.3 ps at FF in release 1.0 (run
17), -48.8 and -34.0 ps in release 1.1 (run 18), and is -57.8 and -38.4 ps in
run 20. In all three the endpoint is the scan enable of one register file
flop, which takes it straight from the pin's net: ``storage[292]`` in run 17
and ``storage[105]`` in runs 18 and 20, 4.0 and 2.4 um from the pin. Every
other scan enable has at least +42.9 ps at FF in run 18. The pin stood at x =
98.220 um on M5 in every one of these layouts, and ``scan_en`` has no port
buffer, so the flop and the root of the enable tree share the port net.

.. table:: Worst scan_en hold path at SS, mode shift, case lifted (ps)

   ==========================================  =======  =======  =======
   Term                                        Run 17   Run 18   Run 20
   ==========================================  =======  =======  =======
   Launch: reference pin, input delay 0        216.98   217.08   221.65
   Port net, wire and pin load (fF)            6.44     2.71     2.72
   Data arrival at SE                          234.83   225.52   230.13
   Capture clock at the flop                   253.57   258.69   272.39
   Library hold time                           2.20     7.60     7.54
   Slack                                       -28.93   -48.77   -57.81
   ==========================================  =======  =======  =======

From release 1.0 to 1.1, 14.8 of the 19.8 ps lost at SS came from the port
net. The enable tree's root on it, placed by timing-driven global placement,
changed from a BUFx8 27 um away to an INVx4 beside the pin, so the net lost
25.7 um of wire and 3.7 fF. The enable arrived 9.3 ps earlier, and its sharper
slew raised the flop's hold time by 5.4 ps. The other 5.1 ps was the capture
clock, later at that flop, mostly in the trunk and the tree's root. At FF the
clock took 8.0 of the 11.8 ps. From run 18 to run 20 the port net is
unchanged, and the capture clock at ``storage[105]`` arrives 13.7 ps later at
SS, through the register file's row gate ``g_register[3]``, against 4.6 ps
more on the data side. These figures come from ``make scan-enable-hold``
(``scripts/scan_enable_hold.tcl`` and ``scripts/scan_enable_terms.py``), a
timing session at each corner on each build's final DEF and the flow's SPEF,
in the timer that ``integration_timing.tcl`` runs in. Why global placement put
the root of the enable tree beside the pin in run 18 was not traced. The
record gives no reason to time ``scan_en``: the chip must still switch it with
the clocks stopped or between active edges (doc/integration.rst, section 6.3).

6. What was not checked
=======================

The hold slack by stage (section 3) and the scan enable's terms (section 5)
come from the timing sessions of ``make stage-hold`` and ``make
scan-enable-hold`` on the flow's databases and extracted wires, not from the
sign-off command. On the routed wires the worst slack of each session equals
the flow's own report.

After the tree the worst data pins are the vertex port's input registers,
whose budget counts from the reference register that the constraints choose
when they are read. Read with the constraints taken before any wire is
loaded, as for the earlier figures of this record, those pins came out up to
4.1 ps low against the flow's report (5.9 against 10.0 ps in run 20, with 194
data pins below 12 ps), because another register was chosen. The tree's
sessions now read the constraints again on the estimated wires, which gives
9.5 against 10.0 ps in run 20 and 10.0 against 10.0 ps in run 18. The flow
chooses its register right after building the tree, before the tree's wires
are estimated (``u_exec.u_recip.e1_c2[11]`` in run 20, against
``u_exec.u_regfile.storage[855]`` here), which may account for the 0.5 ps
left. At global route the sessions differ from the flow's report
by up to 0.4 ps (10.4 against 10.0 ps in run 18), whose estimate comes from
the routing session itself. That difference was not traced.

The router's own timer reads the scan enable's worst path at -53.6 ps at SS in
run 20, not -57.8 ps, on the same files. The constraints' helper chooses
another reference register there (``u_vertex.entry_slot[3][1]``, 4.1 ps later)
and that timer gives the enable's wire 0.3 ps. The figures of section 5 are
those of the timer of ``integration_timing.tcl``, as in doc/integration.rst.

The margins of the hold repair were not tried lower: section 3 gives the
reason. The direction of the 116 crossings was not chosen from clock arrivals,
which do not exist when the chains are stitched. The within-branch walk was
not shortened, so the scan wiring cost of section 4 stands.
