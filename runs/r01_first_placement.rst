.. ===========================================================================
..  r01_first_placement.rst
..  First synthesis and placement of the full design
.. ===========================================================================

=====================================
Run 1: first synthesis and placement
=====================================

The first full synthesis ran on the working tree just before commit 8421486,
with every unit at full size and ``LANES`` = 2. It gave 71,932 cells (13,841
registers, 12,793 um2 of cell area), against the planned 53,000.

Lane count
==========

``LANES`` was not moved. Only two lanes elaborate, because the vertex schedule
(spec section 7.2) and the clip engine's intersection schedule are written for
two lanes, so the other counts below are estimates from the unit sizes of this
run, not syntheses.

.. table:: Cell count by lane count

   =====  ===================  ====================================================
   Lanes  Cells                Source
   =====  ===================  ====================================================
   1      about 63,000         estimate: one lane (4,400) and three read and one
                               write port of the register file (about 4,000) less
   2      71,932               synthesis, run 1
   3      about 80,000         estimate: one lane and four ports more
   =====  ===================  ====================================================

One lane would come nearer 53,000, but it gives a vertex every six cycles, and
the strip limit of 3.0 cycles a triangle is locked. The excess over the plan
lies in the vertex stage, the assembler and the clip engine, which hold more
state than the plan allowed for (input and result buffers, the index queue,
two triangle buffers for the cull, held vertices and fan buffers), not in the
lanes.

Placement timing
================

Placement at SS, before any timing repair, gave a setup WNS of -67.1 ps and a
TNS of -459.1 ps, with hold at +26.6 ps. The worst paths ended in the cull's
area products:

.. code-block:: text

   Startpoint: u_assembler.u_cull.x20_q[3]$_DFFE_PP_
   Endpoint:   u_assembler.u_cull.product_b_q[29]$_DFFE_PP_
                                 -77.5   slack (VIOLATED)

A second report of every failing endpoint on the same layout, after a change
of the reciprocal's RTL, showed 16 endpoints, the worst in the reciprocal's E2
stage (``u_exec.u_recip.e2_curve[14]``, -80.0 ps) and the top product bit of
the FMA lanes' E2 stage (``e2_product[47]``, -29.7 ps). The clip latency
measured by the bench was 70 cycles against 64.

The synthesis tool sizes every path until it just meets the clock it is given,
so paths that meet by a few picoseconds in synthesis lose tens of picoseconds
to placement. The fixes went into the RTL (run 2).
