.. ===========================================================================
..  r03_back_end.rst
..  First clock trees, routing and GDS
.. ===========================================================================

=========================================
Runs 3 to 6: clock tree, routing and GDS
=========================================

Runs 3 to 6 took the RTL of commit 695d2bc through the new stages 9 to 12
(clock tree, global route, detailed route, finish) and the GDS merge, while
those stages were written; their final form is commit 8a2c7c6. Setup is the
worst slack at SS and hold the worst at FF, both with OCV derates and
uncertainty. Insertion delay and skew are at SS over every register and SRAM
clock pin of ``clk``.

.. table:: Figures of runs 3 to 6

   ===  ===========================  ================  =====  ============  =====  =======  =====
   Run  Stage                        Setup WNS / TNS   Hold   Insertion,    SLVT   Area     Util.
                                     (ps)              (ps)   skew (ps)            (um2)
   ===  ===========================  ================  =====  ============  =====  =======  =====
   3    after the tree               +23.6 / 0         +10.0  292.9, 29.7   4.0%   14,662   60%
   3    global route, before repair  -134.3 / -2,283   -39.3  not measured
   3    global route, after repair   +32.1 / 0         +4.5   327.1, 80.7   4.6%   14,917   61%
   3    final, extracted             +47.6 / 0         +7.2   294.5, 55.7   4.6%   14,917   61%
   5    final, extracted             +13.1 / 0         +8.5   292.0, 53.7   4.4%   14,895   61%
   6    final, extracted             +2.7 / 0          +6.4   293.7, 56.7   3.3%   14,909   61%
   ===  ===========================  ================  =====  ============  =====  =======  =====

The skew of 80.7 ps after global route is the router's estimate; extraction
brings it back to 54 to 57 ps.

Run 4 tried ``repair_design -case_ports`` and gave the same figures as run 3,
so it was dropped.

Detailed routing
================

The first detailed route left 316 violations at the pin edge of
``u_store.u_clip_lo``: vias dropped onto the SRAM pins from M5 stood too close
to the ends of the SRAM's M4 supply stripes. An M5 blockage over each SRAM's
pin edge in stage 10 cleared them. Another 479 violations sat under the M9
strap at x of about 41 um, on the vertex region's east edge, where the strap's
via stacks cut the horizontal tracks that the vertex stage needs. Two more
router passes brought them only to 71; a placement blockage under strap bands
within 2 um of a region's inner edge gave none. From then on every run routed
with 0 violations in one pass. Global routing leaves 3.3 to 3.7% of the die
above its adjusted capacity (the tightest gcell at 117 to 119%) but no edge
above its raw capacity.

Sign-off items
==============

Each run was checked with ``signoff run --only`` on some groups.

.. table:: Sign-off checks of runs 3, 5 and 6

   ===  ===========================================  ======================================================
   Run  Checks                                       Result
   ===  ===========================================  ======================================================
   3    placement, grid, macros, slack, routing,     All passed but electrical: 55 scan-enable pins at
        constrained, clocks, electrical, antenna     0.365 ns slew against 0.32 ns. Antenna not applicable.
   5    electrical, slack, clocks, drc, lvs          drc failed V6.S.1-2-3 with 20,804 markers, all in the
                                                     core grid's M2 to M9 via stacks; the rest passed
   6    drc, slack                                   Both passed (drc on 56 of the die's 280 windows)
   ===  ===========================================  ======================================================

The scan-enable slew came from case analysis on ``scan_en``, which hid its
buffer tree from repair; stage 10 lifts the case analysis around the repair
(run 5). The via spacing came from ``add_pdn_connect`` between M2 and M9
without a cut pitch; giving it the pitch of the upper grid (run 6) cleared it.
The setup margin fell from +47.6 ps in run 3 to +2.7 ps in run 6 as repair
and fill changed; sign-off read +13.2 ps on run 6.
