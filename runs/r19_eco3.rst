.. ===========================================================================
..  r19_eco3.rst
..  ECO 3, vtx_ready closed in reset, on release 1.5's layout
.. ===========================================================================

=====================================================
Runs 32 and 33: ECO 3, ``vtx_ready`` in a core reset
=====================================================

In releases 1.0 to 1.5 ``vtx_ready`` is a register that the synchronized core
reset clears one edge after the reset rises, while ``idx_ready`` and
``tri_valid`` are masked with the reset and fall on that edge. On that one
edge the vertex port still accepts, and the vertex stage clears its input
register under the reset, so the vertex is lost while the core is in reset,
against doc/spec.rst, section 3.2. ECO 3 masks the ready with the reset, as
the assembler masks ``idx_ready``, with one spare AND2 on release 1.5's
routed layout and no other change (doc/spec.rst, section 8.5). ``hreadyout``
was checked for the same fault and has none: ``hresetn`` reaches the AHB
slave's registers without a synchronizer, clears them on the first edge that
samples it, and ``hreadyout`` is then high.

- Run 32 (commit 0f774cc's tree): the first sign-off of the ECO's layout. 30
  checks passed, and ``record`` failed because the configuration had no row
  in runs/signoff.csv yet.
- Run 33 (the same build): the sign-off with ``--record``, ``SIGNOFF PASS
  pevensey_clip_eco3: 30 passed``.

Every figure below is from run 33's build.

1. Patch
========

The bench patch sweeps the start of a core reset in the ``reset_core`` run
(doc/verification.rst, section 9.1). On release 1.5's copy it failed::

   ERROR at 72.324 ns: rst_n sweep: vtx_ready high on edge 3 of the reset with idx_ready low, offered from edge 1
   ERROR at 142.884 ns: rst_n sweep: vertex accepted on edge 3 of the reset with idx_ready low, offered from edge 3
   ERROR at 178.164 ns: rst_n sweep: vtx_ready high on edge 3 of the reset with idx_ready low, offered from edge 4
   ERROR at 213.444 ns: rst_n sweep: vtx_ready high on edge 3 of the reset with idx_ready low, offered from edge 5
   4 errors
   BENCH FAIL

With the RTL patch every run of the copy passed, in the simulator, in
Verilator and in the sign-off's ``bench`` and ``gatesim`` checks.

``eco/eco3/ready_patch.py`` simulates ECO 3's synthesis against release
1.5's final netlist with the same random words on every register, port and
SRAM output, the ready register and ECO 2's spare flops named as the RTL
names them. The endpoints that differ are ``vtx_ready``, the 136 bits of the
vertex stage's input register and the assembler's copy of the accept, all
through the accept in the first cycle of a reset. In the layout the ready's
register drives an inverter (``_12386_``), whose net (``net6270``) feeds the
port's output buffer and the accept gate; the stage's idle flag reads the
register's QN directly, as the RTL's idle reads the register.

.. table:: ECO 3's patch (build/eco3/patch/connections.tsv)

   ==================  =====  ========================  =============================================
   Instance            Pin    Net                       Change
   ==================  =====  ========================  =============================================
   ``spare_52_and2``   A      ``eco3_ready_register``   New net from the ready's inverter
   ``spare_52_and2``   B      ``net4556``               The released reset, one inverter from the
                                                        synchronizer
   ``spare_52_and2``   Y      ``net6270``               The ready's net, to the output buffer and
                                                        the accept gate
   ``_12386_``         Y      ``eco3_ready_register``   The inverter leaves ``net6270``
   ==================  =====  ========================  =============================================

The spare lies at 51.246, 79.110 um, 3.5 um from the centre of the cells it
is wired to, for an estimated wire cost of 2.1 ps. Four nets change their
pins: ``eco3_ready_register``, ``net4556``, ``net6270`` and the spare's tie
net ``spare_52_low_a``.

A first mapping took the released reset from the branch of the reset tree
nearest to the inverter, ``net5257``, four cells from the synchronizer
(``spare_41_and2``, 13.1 um away). The stage's timing then missed setup at SS
by 26.8 ps on ``vtx_ready``::

   u_reset_sync.q$_DFF_P_/QN        340.5 ps
   rebuffer5257/Y (BUFx3)           695.8 ps
   spare_41_and2/Y (AND2x2)         808.1 ps
   vtx_ready (out)                  887.3 ps   required 860.5 ps   slack -26.8 ps

The mapper now takes the reset from the branch that the fewest cells
separate from the synchronizer, then the nearest. That is ``net4556``, the
output of the tree's first inverter, at 441 ps in the same timing, and the
stage then read +86.0 ps of setup at SS and +14.6 ps of hold at FF, release
1.5's figures. That first layout was not signed off.

2. Layout and sign-off
======================

The metal-only stage is ECO 2's (``make eco3-layout``, with release 1.5's
final layout as its base). It routed the four nets with every other wire
held and spliced them in (``build/eco3/flow/reports/base_compare.rpt``)::

   Cells, 382446 in both
     added 0, removed 0, moved 0, resized 0
   Nets whose pins change         4
   Nets new                       1  eco3_ready_register
   Nets rerouted                  4  eco3_ready_register net4556 net6270 spare_52_low_a

.. figure:: ../doc/images/eco3_patch_r33.png

   The used spare and the four nets (``make eco3-picture``), around the
   patch. doc/images/eco3_die_r33.png shows the whole die.

.. table:: Sign-off of release 1.5 (run 30) and of ECO 3 (run 33)

   =================================  =====================  =====================
   Figure                             Release 1.5 (run 30)   ECO 3 (run 33)
   =================================  =====================  =====================
   Setup at SS, ``func`` and          +102.0 ps, +786.3 ps   +102.0 ps, +786.3 ps
   ``shift``
   Hold at FF, TT and SS              +13.9, +21.4, +31.1    +13.9, +21.4, +31.1
                                      ps                     ps
   ``vtx_ready`` output setup at SS   +311.5 ps (below)      +234.1 ps
   Worst output setup at SS           +200.4 ps              +200.4 ps
                                      (``tri_valid``)        (``tri_valid``)
   Power, bench workload (estimate)   79.17 mW               79.18 mW
   IR drop, VDD and VSS (estimate)    1.63%, 1.27%           1.63%, 1.27%
   ``frozen`` against the start       0 changes              0 changes (release
                                                             1.5's DEF)
   Goals                              56 of 56 nets          4 of 4 nets rerouted;
                                      rerouted               0 cells changed
   Verdict                            SIGNOFF PASS, 30       SIGNOFF PASS, 30
                                      passed                 passed
   =================================  =====================  =====================

Release 1.5's ``vtx_ready`` figures come from ``signoff run
signoff/pevensey_clip_eco2.toml --only slack`` on ECO 2's layout of the same
build: +311.5 ps of output setup at SS and +112.2 ps of output hold at FF,
both from the ready register. After ECO 3 the port reads +234.1 ps of setup at
SS from the ready register and +146.7 ps of hold at FF.

``rtl`` proved 13,902 of 13,924 registers' next states and every output equal
to ECO 3's RTL, with 22 compare points of the clip slots' flags on random
cycles as before. ``equiv`` proved the final netlist equal to ECO 3's
synthesis.

3. Own checks
=============

``make eco3-own-checks`` and ``make eco3-views-check`` passed on run 33's
build (doc/verification.rst, section 9.2):

- scan shift through all eight chains (lengths 1,903 to 1,904 and 596), and
  the four-state simulation of the RTL and of ECO 3's netlist;
- SLVT share 4.0%, utilization 61.8%, clock tree 289.7 ps of insertion and
  42.1 ps of skew, the floorplan and scan-order check;
- hold buffers 1,990, release 1.4's, 162.6 um2 and 128.6 uW (estimate);
- the spare report with both ECOs' used spares (21 used); to the free spares
  the cells beyond the 27.05 ps budget are those of release 1.5, and none for
  an AND2;
- ``make eco3-equiv``: EQUIVALENT to ECO 3's RTL, with the four spare flops
  of ECO 2 and ``u_vertex.vtx_ready$_DFF_P_`` named after their registers,
  21 used spares and 4 tie cells kept and 1,523 spares removed by prefix with
  the count checked;
- ``make eco3-equiv-base``: release 1.5's netlist NOT-EQUIVALENT to ECO 3's
  RTL at ``vtx_ready`` (``the designs differ at vtx_ready in frame 4``);
- the views read back at SS and FF, the 473 pins at the pin map, and the LEF
  abstract equal to release 1.4's byte for byte.

4. Every endpoint
=================

``make eco3-slacks`` timed every endpoint of release 1.5's and ECO 3's final
layouts in functional mode with the flow's extraction. Of 43,712 endpoints,
288 are in the fan-out of the four rerouted nets.

.. table:: Endpoints before and after ECO 3 (build/eco3/slacks/compare.rpt)

   ====================================  =====================  =====================
   Endpoints                             Setup at SS            Hold at FF
   ====================================  =====================  =====================
   ``vtx_ready``                         +289.2 -> +208.3 ps    +109.0 -> +144.4 ps
   Near the patch, worst                 +117.0 -> +117.0 ps    +28.0 -> +28.0 ps
   Near the patch, losses over 2 ps      22 registers behind    None
                                         ``net4556`` lost 9.7
                                         to 16.1 ps, each with
                                         +433.1 ps or more
   Away from the patch, largest loss     2.66 ps at             0.64 ps
                                         ``u_clip_hi``'s
                                         ``wdata_in[47]``
                                         (+801.5 ps left)
   Whole layout, worst                   +86.0 -> +86.0 ps      +14.6 -> +14.6 ps
   ====================================  =====================  =====================

The 22 registers behind ``net4556`` (the execution core's valid pipeline,
event counters, retired counts and the commit's pending bit) take the reset
from the inverter that now also drives the AND2's wire; none was near its
limit.

5. Open points
==============

- ``ID`` reads revision 4 in releases 1.5 and 1.6, so software cannot tell
  them apart. The difference shows only at the vertex port in the first cycle
  of a core reset.
- The reset sweep checks the rule in ``reset_core`` alone; the other runs'
  core resets keep the bench's check from the sixth cycle of a reset on.
- The mapper's choice of reset branch uses cell depth, not timing. The
  stage's timing and the sign-off judged the result.
