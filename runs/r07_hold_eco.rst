.. ===========================================================================
..  r07_hold_eco.rst
..  Hold margin at FF and the hold repair on extracted wires
.. ===========================================================================

=================================================
Runs 14 and 15: hold margin at FF and setup paths
=================================================

Run 14 rebuilt the layout of commit e5cf599 with ``make signoff`` at
THREADS=8. It reproduced the layout of run 11 and ended ``SIGNOFF PASS``, 29
passed, with the die-area goal judged (25,725.4 um2 against at most 25,725.4).
Its hold slack at FF was +4.3 ps beyond the 8 ps hold uncertainty, although
the flow repairs hold with a margin of 10 ps and read +10.9 ps at global
route. Run 15 is the same layout with the new stage
``flow/11_hold_eco.tcl``, timed by ``signoff run --only
slack,electrical,clocks,parasitics,corners`` on its final DEF. That run was
stopped during its clocks check, once run 16 (section 5) had begun to judge
the same layout whole.

1. The thin paths
=================

The 20 worst hold endpoints of run 14 at FF, func mode, are listed below. The
launch and capture columns give the clock arrival at the launching and the
capturing register, with derates, from a timing session on the sign-off
command's own FF parasitics, which reproduced its slack within 0.1 ps. Every
one is a scan path, from a register's QN straight to the SI pin of the next
register of its chain, with no logic between them. No SRAM pin lies on any of
them. The hold check on SI holds in func mode too, and is the same check in
shift mode, so it must be met.

.. table:: Worst hold endpoints at FF, run 14 (ps)

   ==  =====  ======  =======  =====  =========================================  =============================================
   #   Slack  Launch  Capture  CRPR   Start                                      End
   ==  =====  ======  =======  =====  =========================================  =============================================
   1   4.3    161.5   197.9    -12.4  u_exec.g_lane[0].u_lane.e4_tag[5]          u_exec.g_lane[0].u_lane.e3_tag[8]/SI
   2   6.3    166.6   196.3    -12.4  u_exec.g_lane[0].u_lane.e1_top[7]          u_exec.g_lane[0].u_lane.e3_tag[0]/SI
   3   8.7    153.1   189.0    -8.3   u_exec.u_regfile.storage[807]              u_exec.g_lane[1].operand_c[25]/SI
   4   9.7    168.1   197.9    -12.4  u_exec.g_lane[0].u_lane.e1_tag[8]          u_exec.g_lane[0].u_lane.e3_tag[9]/SI
   5   9.8    152.8   187.0    -8.3   u_exec.recip_operand[19]                   u_exec.g_lane[0].operand_b[15]/SI
   6   9.9    166.4   181.1    -14.1  u_exec.g_lane[0].u_lane.out_tag[11]        u_exec.load_value[9]/SI
   7   9.9    153.6   189.1    -17.3  u_exec.g_lane[1].u_lane.e1_infinite        u_exec.g_lane[1].tag[11]/SI
   8   10.0   144.8   169.1    -23.1  u_clip.vertex_count[3]                     u_clip.walk_busy/SI
   9   10.1   150.2   178.3    -13.4  u_exec.u_regfile.storage[102]              u_exec.u_regfile.storage[390]/SI
   10  10.4   159.5   196.3    -12.4  u_exec.g_lane[0].u_lane.e1_top[4]          u_exec.g_lane[0].u_lane.e3_tag[6]/SI
   11  10.4   143.1   174.0    -16.4  u_clip.g_snap[0].u_snap.coarse_held[22]    u_assembler.u_cull.partial_q[0][43]/SI
   12  10.7   151.3   172.4    -8.3   u_exec.u_regfile.storage[947]              u_exec.u_regfile.storage[622]/SI
   13  10.7   154.6   174.7    -8.3   u_clip.g_slot[0].u_slot...value[8]         u_clip.g_hold[1].g_pair[2].pair[1]/SI
   14  10.8   144.5   175.7    -8.3   u_clip.original_outside[7]                 u_clip.g_hold[0].g_pair[2].pair[24]/SI
   15  11.0   154.6   180.7    -14.1  u_exec.recip_tag[11]                       u_exec.g_lane[0].issued/SI
   16  11.0   150.1   171.6    -8.3   u_exec.u_regfile.storage[737]              u_exec.u_regfile.storage[801]/SI
   17  11.1   143.1   165.3    -22.1  u_clip.g_snap[0].u_snap.shift_held[1]      u_clip.g_snap[0].u_snap.coarse_held[14]/SI
   18  11.2   153.9   179.7    -8.3   u_exec.recip_operand[27]                   u_exec.u_regfile.storage[480]/SI
   19  11.4   162.2   196.5    -8.3   u_exec.g_lane[0].u_lane.out_value[5]       u_exec.g_lane[0].u_lane.e3_infinite_sign/SI
   20  11.4   158.1   178.2    -8.3   u_exec.u_regfile.storage[322]              u_exec.u_regfile.storage[386]/SI
   ==  =====  ======  =======  =====  =========================================  =============================================

2. Cause
========

The capture register is clocked 15 to 36 ps after the launch register on
each of these paths, because they cross from one gated clock branch to
another (the lane pipeline stages, the operand gates and the register file's
row gates each have a branch of their own). Every path starts with the
register's clock-to-output delay alone, so any growth of that skew comes
straight off the hold slack.

The worst path was followed through the stages. At global route, with
clock wires estimated at M5's resistance, the two branches were 24.4 ps apart
and the path had 17.2 ps, so the repair there left it alone. After routing,
on the flow's extracted wires, the clock arrived about 25 ps earlier at
both registers but the branches were 35.6 ps apart, and the slack was 5.9 ps.
The sign-off command's own extraction put them 36.4 ps apart, for 4.3 ps.

.. table:: Worst hold path of run 14 through the stages (ps)

   ======================================  ======  =======  =====
   Timing                                  Launch  Capture  Slack
   ======================================  ======  =======  =====
   Global route, estimated wires           182.8   207.2    17.2
   Detailed route, flow's extraction       157.8   193.4    5.9
   Sign-off, its own extraction            161.5   197.9    4.3
   ======================================  ======  =======  =====

The margin was therefore lost in two steps. About 11 ps went between the
estimate and the routed clock tree, which the repairs before routing can't
see. Another 1.6 ps lies between the flow's extraction and the sign-off
command's. Reading the extracted file once or once for each corner gave the
same slack in the flow (5.9 ps), so the way the file is read is not the
cause. The derates and the FF clock latency are the same in both timings.

3. Fix
======

``flow/11_hold_eco.tcl`` runs between detailed routing and the finish
stage. It extracts the routed wires, reads them at both corners, repairs hold
with ``repair_timing -hold`` to ``eco_hold_margin`` (12 ps, which allows the
1.6 ps between the two extractions), legalizes the new buffers with every
earlier cell locked, removes the wires of each net that changed, and routes
them again incrementally. It stops on any routing violation. In run 15 it
found 25 endpoints under the margin on the flow's timing, inserted 1,182
buffers (1,178 BUFx2, 4 BUFx4) and resized 175 cells. The new buffers
drive 1,114 SI pins, 54 D pins, 6 other logic inputs, 5 SRAM inputs and 8
further new buffers. Detailed routing of the 2,680 changed nets ended with no
violation. The stage takes about a minute.

.. table:: Before and after the hold repair on extracted wires

   =====================================  ===========  ===========
   Figure                                 Run 14       Run 15
   =====================================  ===========  ===========
   Hold slack at FF, sign-off (ps)        +4.3         +13.8
   Hold slack at TT, sign-off (ps)        +17.6        +21.8
   Hold slack at SS, sign-off (ps)        +26.8        +34.2
   Setup slack at SS, func (ps)           +42.1        +42.0
   Setup slack at SS, shift (ps)          +814.5       +813.2
   Hold slack at FF, flow (ps)            +5.9         +13.9
   Cells in the flow's count              80,758       81,940
   Design area (um2)                      14,916       15,007
   Router violations                      0            0
   =====================================  ===========  ===========

After the repair the 20 worst hold endpoints at FF are again scan paths, now
inside one clock branch (the clip engine's control registers, the snap units,
the event counters), at +13.8 to +15.4 ps. None of them touches an SRAM. The
sign-off hold slack at FF is now above both the 10 ps that the repairs
before routing use and the 12 ps of the repair on extracted wires. Hold paths
into or out of an SRAM rest on its typical-only view, with the 10% derate of
the SDC, so their figures are estimates. None of them is among the worst.

4. Setup paths
==============

The ten worst setup endpoints at SS, func mode, of run 15 are listed below
by unit, with the path's logic depth, from the sign-off command's timing
lists and a timing session on its SS parasitics (within 1 ps of its slack but
for the order buffer's, 4.6 ps). The sum of wire delays is under 0.2 ps on
each path, so no path is limited by wire length. None starts at an SRAM or
reads the register file.

.. table:: Ten worst setup endpoints at SS, run 15

   ==  ==========  ===========  =========================================  ======  =================================================
   #   Slack (ps)  Unit         Endpoint                                   Levels  Limited by
   ==  ==========  ===========  =========================================  ======  =================================================
   1   +42.0       Clip engine  u_clip.bundle_lane_ops[100]                30      logic depth, plane state to the lane-op bundle
   2   +42.2       Reciprocal   u_exec.u_recip.e3_sum[28]                  25      logic depth, six full adders of the curve sum
   3   +45.0       Order buffer u_order.used_records[6]                    21      logic depth, five full adders of the record count
   4   +46.2       Clip engine  u_clip.bundle_lane_ops[99]                 29      as 1
   5   +48.4       Clip engine  u_clip.bundle_lane_ops[102]                29      as 1
   6   +48.8       Clip engine  u_clip.g_slot[1].u_slot.held_outside[19]   31      logic depth, plane state to the outside flags
   7   +48.9       Clip engine  u_clip.bundle_lane_ops[91]                 29      as 1
   8   +49.0       Clip engine  u_clip.bundle_lane_ops[97]                 30      as 1
   9   +49.2       Clip engine  u_clip.bundle_lane_ops[101]                29      as 1
   10  +51.8       Clip engine  u_clip.bundle_lane_ops[104]                30      as 1
   ==  ==========  ===========  =========================================  ======  =================================================

Eight of the ten start at ``u_clip.inside_plane[7]`` or ``[3]``, which
drive 23 loads, and run through the clip engine's choice of the next
operation into the lane-op bundle. No change is made while the margin holds.

5. Whole sign-off
=================

Run 16 is a clean ``make signoff`` of commit c28ad1c from a fresh clone, at
THREADS=8, in 51 minutes. Its flow rebuilt the layout of run 15 exactly, and
it ended ``SIGNOFF PASS pevensey_clip: 29 passed``, with the lock, the
die-area goal and the record compared, and every own check passed.

.. table:: Whole sign-off before and after the hold repair

   =====================================  ===========  ===========
   Figure                                 Run 14       Run 16
   =====================================  ===========  ===========
   Setup slack at SS, func (ps)           +42.1        +42.0
   Hold slack at FF (ps)                  +4.3         +13.8
   Placed cells                           81,418       82,600
   Utilization, final                     61.3%        61.7%
   Wire length (um)                       773,720      774,545
   Power (mW, estimate)                   79.35        79.38
   Static IR drop, VDD (estimate)         1.63%        1.63%
   Clock insertion delay, skew (ps)       279.2, 38.5  279.2, 38.5
   SLVT share                             4.4%         4.3%
   DRC markers judged, stock              0, 74,766    0, 74,832
   =====================================  ===========  ===========

The hold repair costs 0.4 points of utilization and 0.03 mW. The clock tree
is untouched, since the repair adds buffers on data pins only.
