.. ===========================================================================
..  r13_eco1.rst
..  ECO 1, cull mode 3, on release 1.2's layout
.. ===========================================================================

===================================
Runs 22 and 23: ECO 1, cull mode 3
===================================

ECO 1 makes cull mode 3 cull every triangle that reaches the cull and moves
``ID`` to revision 3 (doc/spec.rst, section 10). It was made on release 1.2's
routed database, as ``make`` rebuilds it from the frozen sources, by the
scripted stage ``eco/layout.tcl``. Run 22 built the ECO at commit 600db0f
and ran the ECO's sign-off configuration of commit 5462007 once. Run 23 built
the same layout again at commit 63ccee4, byte for byte, and ran the
configuration with ``--record``.

1. Gate-level patch
===================

The patched copy was synthesized with the base's script. Its netlist differs
from release 1.2's in far more than the change, because synthesis is timing
driven and renumbers its nets, so the patch is not taken from a netlist diff.
``eco/gate_patch.py`` simulates both netlists with the same random words on
every register, port and SRAM output (4,096 patterns), and finds 43 endpoints
that differ: ``hrdata[8]``, the two register bits of the applied cull mode,
and 40 registers and SRAM write enables behind the cull decision. It then
works at two kinds of change point.

- The changed module outputs of the patched RTL. The script reads the files
  that ``eco/rtl.patch`` touches, finds their instances, and evaluates their
  output ports in both reference netlists of the RTL. Only
  ``u_assembler.u_cull.culled`` differs. One net of the layout carries its
  old function, ``_08803_``, so the new function is built from the patched
  reference, reusing every net of the layout that already carries a part of
  it, and the two loads of ``_08803_`` move to it.
- The endpoints that still differ after that. Each takes the fan-in cone of
  its counterpart in the patched netlist, again down to nets that the layout
  already carries, and the endpoint's pin (above any repair buffers) moves to
  it. These are ``hrdata[8]`` and ``active_config[7]`` and ``[8]``.

The patch was checked under a second seed, and the equivalence job proved the
final netlist equal to the patched RTL (section 3).

.. table:: Cells added by ECO 1 (run 22)

   ========================================  =========  =================  ===============
   Cell                                      Type       Place (um)         For
   ========================================  =========  =================  ===============
   ``eco1_gate1``                            AND2x2     96.498, 88.830     cull decision
   ``eco1_gate2``                            OR2x2      140.454, 79.110    cull decision
   ``eco1__13012_``                          OA332x1    63.072, 112.320    ``hrdata[8]``
   ``eco1__13013_``                          OA332x1    60.480, 119.070    ``hrdata[8]``
   ``eco1__13804_``                          AND5x1     62.370, 112.860    ``hrdata[8]``
   ``eco1__13805_``                          INVx1      49.572, 120.690    ``hrdata[8]``
   ``eco1_u_ahb.u_commit_apply._0782_``      INVx1      42.714, 97.200     applied mode
   ``eco1_u_ahb.u_commit_apply._0904_``      AO32x1     41.256, 95.310     applied mode
   ``eco1_u_ahb.u_commit_apply._0905_``      AO32x1     43.524, 95.310     applied mode
   ========================================  =========  =================  ===============

Every cell is of RVT and sits in filler sites within 6.3 um of the centre of
the cells that share its nets. The stage removed 34 fillers and needed no
one-site filler to close a gap. Nine gates of the old logic are left without
loads: the old next-state logic of the applied mode bits (four gates in
``u_commit_apply``) and the old ``hrdata[8]`` logic (``_11463_``,
``_11464_``, ``_13211_``, and ``remap8117`` and ``remap8118``, which the
flow's repair had restructured). They were left in place,
with their inputs still connected, so that no cell of the start database is
removed or moved. They draw leakage and add their input pins' load to eight
nets, and the sign-off's structure check passes with them.

2. Layout
=========

The stage reads ``build/flow/final.odb``, applies the patch, places the new
cells, and checks that no cell of the start database has moved. The 36 nets
whose pins changed (9 new nets, and 27 that gained or lost a load) lose
their wires and are routed again incrementally. The router left no
violation after three passes and no antenna violation. Their wire went from
665.3 um to 805.8 um, and the whole layout's from 738,652 to 738,795 um.

The sign-off's [frozen] check compares the final DEF with release 1.2's.

.. table:: [frozen] figures and the ECO's goals (run 23)

   ==================  ========  =====================================
   Figure              Run 23    Goal, set from the patch before run 22
   ==================  ========  =====================================
   ``cells_added``     9         at most 9
   ``cells_moved``     0         0
   ``cells_removed``   0         none
   ``cells_resized``   0         none
   ``nets_rerouted``   56        at most 72
   ==================  ========  =====================================

The router rerouted 20 nets beside the 36 whose pins changed. Ports, pins, pin
order, outline, placement, the clock tree and the M8, M9, V7 and V8 shapes
are unchanged.

.. figure:: ../doc/images/eco1_patch_r22.png
   :width: 100%

   The ECO's cells (red labels) and its 36 rerouted nets (yellow) in the
   north-west of the core, drawn by ``make eco-picture`` from run 22's layout.

3. Sign-off
===========

Run 22 ended with SIGNOFF FAIL. Every check passed but three.

::

   ERROR frozen       0 of 1 items passed, 719 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   ERROR goals        3 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pevensey_clip_eco1: run once with --record, and commit it

The sign-off's reader takes an older database schema than the router writes,
so the [frozen] start became release 1.2's final DEF. The goals failed only
because the frozen figures were missing. A run of ``--only frozen,goals``
then named two filler patterns under ``except`` that matched no change, since
the comparison does not count fillers, and they were dropped. Run 23 wrote
the record in 32 minutes 51 seconds, on a layout that the stage had built
again byte for byte, and ended as below.

::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pevensey_clip_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-own-checks`` passed on the same layout: the scan shift through all
eight chains, the four-state simulation, the SLVT share, utilization, the
clock tree, the floorplan and scan-order check, ``make eco-equiv``
(EQUIVALENT) and ``make eco-equiv-base`` (INCONCLUSIVE, as required). ``make
eco-views-check`` read the ECO's views back and found its LEF abstract equal
to release 1.2's.

.. table:: Timing and power, release 1.2 (run 20) and ECO 1 (run 23)

   ===========================  ===============  ===============
   Figure                       Release 1.2      ECO 1
   ===========================  ===============  ===============
   Setup at SS, func            +54.1 ps         +26.1 ps
   Setup at TT, func            +313.9 ps        +313.5 ps
   Setup at FF, func            +384.2 ps        +383.7 ps
   Setup at SS, shift           +767.3 ps        +767.1 ps
   Hold at FF, func and shift   +10.5 ps         +10.5 ps
   Hold at TT, func and shift   +18.4 ps         +18.4 ps
   Hold at SS, func and shift   +29.0 ps         +29.0 ps
   Power (estimate)             79.23 mW         79.20 mW
   Static IR drop (estimate)    1.63%            1.63%
   Cell area                    12,093.8 um2     12,094.7 um2
   DRC, antenna                 0, 0             0, 0
   ===========================  ===============  ===============

The five worst setup paths at SS now start at the applied cull mode
(``active_config[7]`` and ``[8]``) and run through the new AND2 and OR2 to the
order buffer and the index queue, at +26.1 to +49.3 ps. The AND2 was placed
at the centre of the cells on its input nets, 44 um from the OR2. The slack
was enough, so no repair was run.

The stage reports each moved pin's worst path before and after, on the flow's
own extraction.

.. table:: Touched paths, flow extraction (run 22)

   =================================  =============  ============  ============  ============
   Through                            Setup before   Setup after   Hold before   Hold after
   =================================  =============  ============  ============  ============
   Cull decision, first load          +101.5 ps      +14.6 ps      +71.1 ps      +102.8 ps
   Cull decision, second load         +495.6 ps      +396.3 ps     +141.6 ps     +175.0 ps
   ``hrdata[8]`` port buffer          +679.7 ps      +634.6 ps     +109.0 ps     +126.1 ps
   ``active_config[7]``, D            +579.7 ps      +535.7 ps     +58.8 ps      +70.2 ps
   ``active_config[8]``, D            +536.4 ps      +547.0 ps     +59.0 ps      +64.3 ps
   =================================  =============  ============  ============  ============

``make eco-slacks`` times every endpoint of both layouts in functional mode.
Of 28,870 endpoints with a setup check, 2,188 lie in the fan-out of the
rerouted nets. Away from them, 18 endpoints lost 2.0 to 5.9 ps of setup and 3
lost 2.1 to 2.6 ps of hold, more than the 2 ps asked for. All sit beside the
rerouted wires in the AHB block and at one SRAM's data pin, where the new
wires add coupling. The least of their slacks after the ECO are 829 ps of
setup and 49.9 ps of hold, so the loss was left.

4. Bench on release 1.2's RTL
=============================

The patched bench was built once against release 1.2's RTL, and its
``cull_all`` run failed with these first lines (doc/verification.rst,
section 6.1)::

   ERROR at 530.370 ns: register 0x02c reads 50430200, expected 50430300 under mask ffffffff
   ERROR at 1837.500 ns: beat 201
         got      16603f32c338000000003f2341243f28afd00146ebf88000
         expected 6a7900000000000000003ec11c1a3f2e277a0050d603cc4d

All twelve runs pass on the patched RTL, on the patched copy's synthesized
netlist and on the ECO's final netlist (the sign-off's ``bench`` and
``gatesim`` checks of run 23).

5. Open points
==============

- The 18 setup and 3 hold endpoints above lost more than 2 ps.
- The nine dead gates stay in the layout.
- Release 1.2's final netlist against the patched RTL gave the equivalence
  job no counterexample at four threads, only INCONCLUSIVE (no relation
  between the registers within 1,500 s). At eight threads, in run 24, it
  found the difference at ``hrdata[8]`` (runs/r14_release.rst).
- The gate-level patch rests on random simulation to pick its change points
  and to reuse nets. The equivalence proof of section 1 covers its result, not
  its method.
