.. ===========================================================================
..  r17_eco2.rst
..  ECO 2, CULL[3], in metal alone on release 1.4's layout
.. ===========================================================================

==========================================
Runs 28 to 30: ECO 2, ``CULL[3]`` in metal
==========================================

ECO 2 adds ``CULL[3]``, which keeps triangles that cover no pixel centre, and
moves ``ID`` to revision 4 (doc/spec.rst, sections 8.4 and 10). It is made on
release 1.4's routed database, as ``make`` rebuilds it from the frozen
sources, in the metal layers alone: the patch is mapped onto release 1.4's
spare cells, and no cell is added, removed, moved or resized. The stage is
``make eco-layout`` (eco/metal_stage.tcl, eco/hold_wires.tcl,
eco/splice_def.py and eco/metal_finish.tcl), and the sign-off configuration
is ``signoff/pevensey_clip_eco2.toml``, whose goals were committed from the
mapped patch before the first ECO run (commit e675f19).

- Run 28 (commit cb4fd7c): the first sign-off of the ECO's layout. It ended ``SIGNOFF FAIL`` on slew at SS on one new net.
- Run 29 (commit 62e95d0): the patch took a spare buffer for that net, and
  the sign-off passed.
- Run 30 (commit 6ab14e6): the RTL patch writes the keep bit's held copy and
  core capture with an enable, as the spare flops carry them, so that the
  project's equivalence job decides them. The gates, spares and connections
  are those of run 29, and the stage rebuilt run 29's final DEF byte for
  byte. The sign-off ran with ``--record``.

Every figure below is from run 30's build unless a run is named.

1. Gate-level patch
===================

The patched copy (``make eco-src``) was synthesized with the base's script
(``make eco-synth``). ``eco/spare_patch.py`` simulates the patched synthesis
and release 1.4's final netlist with the same random words on every register,
port and SRAM output, and finds the endpoints that differ: ``hrdata[3]``,
``[8]``, ``[9]`` and ``[10]`` (the read-back of ``CULL[3]`` and ``ID``),
``covers_area_q`` in the cull, and the four new registers. It finds the
enable and reset nets of each new register's neighbour by the function of
that register's D input, and the clock gates' enables at their ``ENA`` pins.

.. table:: Nets found by function (run 30's patch report)

   ==================  =============================================================
   For                 Nets of release 1.4's layout
   ==================  =============================================================
   Fabric bit          enable ``u_ahb._0783_``, reset ``net5721``, data ``net5854``
                       (``hwdata[3]``)
   Held copy           ``u_ahb._0738_``, the enable of ``u_held_gate``, and its
                       complement ``u_ahb._0739_``
   Core capture        ``u_ahb.u_commit_apply._0520_``, the enable of
                       ``u_capture_gate``, and its complement ``_0521_``
   Active bit          enable ``u_ahb.u_commit_apply._0444_``, reset ``net4548``
   ``covers_area_q``   the keep bit joins ``u_cull._08431_/B1`` through a NAND2
                       with ``u_cull._00333_``
   ``hrdata[8:10]``    AND and OR terms with ``_09315_``, the read strobe of
                       ``ID``
   ==================  =============================================================

Each gate takes the nearest free spare of its kind to the cells it is wired
to. The table gives the assignment as ``eco/spare_assignment.tsv`` holds it:
the spare, its distance from the centre of the cells it is wired to, and the
estimated wire cost at SS against the budget of 27.05 ps.

.. table:: ECO 2's patch on spares (eco/spare_assignment.tsv)

   ======================  =====  ===============  ==================  ========  ======  =========================================
   Gate                    Kind   Spare            Place (um)          Distance  Cost    Register carried
                                                                       (um)      (ps)
   ======================  =====  ===============  ==================  ========  ======  =========================================
   ``fabric_keep``         flop   spare_80_flop    41.472, 121.500     4.4       5.96    ``u_ahb.cull[3]``
   ``fabric_keep_hold``    nor2   spare_80_nor2    41.040, 120.960     8.9       10.08
   ``fabric_keep_next``    ao32   spare_79_ao32    26.298, 122.040     6.8       8.16
   ``held_keep``           flop   spare_71_flop    25.596, 106.920     15.0      20.88   ``u_ahb.u_commit_send.held_cull[3]``
   ``held_keep_next``      aoi22  spare_72_aoi22   40.338, 107.190     13.6      15.69
   ``capture_keep``        flop   spare_61_flop    31.212, 93.420      4.5       6.11    ``u_ahb.u_commit_apply.cull[3]``
   ``capture_keep_next``   aoi22  spare_61_aoi22   29.592, 93.690      4.7       5.37
   ``active_keep``         flop   spare_64_flop    88.236, 93.150      19.1      26.87   ``u_ahb.u_commit_apply.active_config[9]``
   ``active_keep_drive``   buf_a  spare_64_buf_a   90.018, 93.690      3.0       1.76
   ``active_keep_data``    inv_a  spare_62_inv_a   48.762, 93.420      7.8       8.82
   ``active_keep_hold``    nor2   spare_73_nor2    63.504, 107.730     8.6       9.80
   ``active_keep_next``    ao32   spare_73_ao32    64.314, 107.730     10.5      12.73
   ``covers_keep``         nand2  spare_56_nand2   125.766, 79.110     9.8       11.32
   ``read_3``              ao22   spare_80_ao22    41.364, 120.960     6.0       7.11
   ``read_3_index``        and5   spare_80_and5    42.876, 121.500     15.5      17.84
   ``read_3_strobe``       nor2   spare_81_nor2    63.558, 121.770     17.4      20.26
   ``read_8``              and2   spare_80_and2    43.200, 121.230     12.5      7.65
   ``read_9``              and2   spare_81_and2    65.286, 121.230     14.0      8.66
   ``read_10``             or2    spare_80_or2     39.798, 121.500     6.1       3.59
   ``read_10_term``        inv_b  spare_80_inv_b   40.608, 121.500     13.9      8.27
   ======================  =====  ===============  ==================  ========  ======  =========================================

20 spares are used: four flops, fifteen gates and one buffer. 73 pins change
on 56 nets: 20 new nets, 14 tie nets of the used spares and 22 nets of
release 1.4. The patch checks every endpoint's next state against the patched
synthesis under two seeds before it writes the assignment and the connection
list. ``data_index[1]`` is taken from ``net8383``, because the pins of
``net751``, which carries it as well, are walled in by held wires.
Run with release 1.4's synthesis in place of the patched one, the script
stops: ``u_ahb.cull[3]$_SDFFE_PP0P_ is not in the patched synthesis``.

The spare flops are clocked in every cycle, so each clock gate of the RTL is
replaced by an AOI22 that returns the flop's own value unless the gate's
enable is high, and each synchronous reset by a term of an AO32. A spare
flop has only QN, so the flop stores its register's value and its output
net carries the complement, which the next gate takes as it is.

2. Layout
=========

The stage reads ``build/flow/final.odb``, cuts the used spares' tie wires,
joins their pins, and routes only the 56 nets whose pins change. In a scratch
session from the DEF, every other net's wiring is held as special wiring
(1,072 clock nets first, then 82,060 others), and the router's result for the
56 nets is spliced into the patched DEF, whose every other net's text is
checked equal to release 1.4's. The router ended with 0 violations. The
finish re-edits release 1.4's database so that its DEF, netlist and
parasitics keep their order, and writes the GDS.

.. table:: The stage's comparison with release 1.4 (build/eco/flow/reports/base_compare.rpt)

   ===========================================  ===============
   Figure                                       Run 30
   ===========================================  ===============
   Cells added, removed, moved, resized         0, 0, 0, 0
   Nets whose pins change, new                  56, 20
   Nets rerouted                                56
   Nets held as in release 1.4                  83,133
   Wire of the rerouted nets                    552.7 um before, 1,303.0 um after
   Wire of the whole layout                     753,300 um
   Router and antenna violations                0, 0
   Stage time                                   2 min 42 s
   ===========================================  ===============

.. figure:: ../doc/images/eco2_patch_r30.png
   :width: 100%

   The used spares (red labels) and the 56 nets whose pins change (yellow)
   in the north-west of the core, where the AHB slave and the commit logic
   sit, and the keep bit's wire east to the cull; drawn by ``make
   eco-picture`` from run 30's layout. doc/images/eco2_die_r30.png shows the
   whole die.

3. Run 28: slew at SS
=====================

The first layout, with 19 spares and 54 changed nets, was signed off with
the configuration of commit e675f19. Every check but one passed::

   FAIL  electrical   11 of 13 items passed, 424 s
           fail slew/func/SS: 3 pins over; worst spare_56_nand2/B 0.3282 ns (at most 0.32), spare_73_nor2/B 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst spare_56_nand2/B 0.3282 ns (at most 0.32), spare_73_nor2/B 0.3274 ns (at most 0.32)
   SIGNOFF FAIL pevensey_clip_eco2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The three pins are the driver and both loads of ``eco2_active_keep``, the
active keep bit: 96.7 um of wire from the QN of spare_64_flop to the hold gate
in the commit logic and east to the NAND2 in the cull. The spare flop is an
SDFHx1, whose QN drives about 18 fF at SS no faster than that. The patch
script now estimates each changed net's wire (the rectilinear spanning tree
of its pins times 1.15, the ratio of routed to tree length of run 28's new
nets) and its driver's output transition at SS from Liberty. A net driven by
a spare whose estimate passes 70% of 320 ps takes the nearest free spare
buffer, with its loads split so that the worse of the two estimates is
least; a net of release 1.4's cells past that mark is listed, since none can
be swapped in metal. On run 28's layout the estimate read 260 ps on
``eco2_active_keep`` where the sign-off read 328 ps, and 201 and 213 ps on
``_09315_`` and ``_0444_`` where the flow's timing read 248 and 246 ps, so
estimates run about a fifth low and the mark is set with that margin. The
patch then took spare_64_buf_a, 3 um from the flop, which drives both loads
(estimates 33 ps at the flop and 146 ps at the buffer). ``_0444_``, the
active configuration's enable, is listed at 229 ps against the mark of 224.
The goal ``nets_rerouted`` follows the patch's count of nets whose pins
change, as committed before run 28, and went from 54 to 56 with the buffer's
new net and its tie net. On run 29's layout the flow's timing read at most
246 ps on any changed net (``_0444_``) and 166 ps on the buffer's output.

4. Runs 29 and 30: sign-off
===========================

Run 29 ended ``SIGNOFF PASS pevensey_clip_eco2: 30 passed`` with the RTL
patch of commit 26bd556. The project's equivalence job (section 5) then left
two registers undecided, and the RTL patch of run 30 writes them with an
enable. The stage rebuilt the same final DEF byte for byte from the same
connection list. Run 30 ran the configuration with ``--record`` in
22 minutes 16 seconds and ended as below.

::

   PASS  frozen       10 of 10 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 580 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pevensey_clip_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. table:: [frozen] figures and the ECO's goals (run 30)

   ==================  ========  ==================================================
   Figure              Run 30    Goal
   ==================  ========  ==================================================
   ``cells_added``     0         0
   ``cells_removed``   0         0
   ``cells_resized``   0         0
   ``cells_moved``     0         0
   ``nets_rerouted``   56        at most the nets whose pins change (56)
   ==================  ========  ==================================================

The ports, pins, pin order, outline, clock tree and base layers, and the M8,
M9, V7 and V8 shapes were compared with release 1.4's final DEF and are
unchanged.

.. table:: Timing and power, release 1.4 (run 26) and ECO 2 (run 30)

   =======================================  ======================  ======================
   Figure                                   Release 1.4 (run 26)    ECO 2 (run 30)
   =======================================  ======================  ======================
   Setup at SS, func and shift              +102.0, +786.9 ps       +102.0, +786.3 ps
   Setup at TT and FF, func                 not in run 26's record  +286.3, +370.1 ps
   Output setup at SS, func                 not in run 26's record  +200.9 ps
   Hold at FF, TT and SS, both modes        +13.9, +21.4, +31.1 ps  +13.9, +21.4, +31.1 ps
   Timed endpoints                          57,952                  57,960
   Slew, capacitance at every corner        within limits           within limits (worst
                                                                    slew 246 ps in the
                                                                    flow's timing)
   Cell area, sign-off                      12,278.4 um2            12,278.4 um2
   Wire length                              752,556 um              753,301 um
   Power, bench workload (estimate)         79.17 mW                79.17 mW
   Static IR drop, VDD and VSS (estimate)   1.63%, 1.27%            1.63%, 1.27%
   Routing, DRC judged, LVS                 0, 0, clean             0, 0, clean
   Coverage, lines and branches             99.16%, 97.94%          99.17% (2,376 of
                                                                    2,396), 97.94% (1,000
                                                                    of 1,021)
   Mutants, all and control                 96.7%, 100%             96.7%, 100%
   =======================================  ======================  ======================

The worst paths are release 1.4's: setup at SS in the cull's area stage
(``y10_digits_q[20]`` to ``partial_q[0][17]``) and hold at FF on a scan hop
inside the cull (``x10_q[8]`` to ``x10_q[10]``), neither of which the ECO
touches. The worst setup in mode shift, from ``rst_n`` to the reset
synchronizer's first stage, lost 0.6 ps. Eight more endpoints are timed;
the four spare flops' D pins, no longer tied, are among them (section 6). The crossings check
passed the held bit's entries: ``qualified/spare_71_flop`` (1 crossing, mode
func) and ``other/spare_71_flop`` (mode shift), with every other entry of
release 1.4.

5. Own checks
=============

``make eco-own-checks`` passed on run 30's build (doc/verification.rst,
section 8.2)::

   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   xcheck: PASS 47 samples of 6 outputs, 5 unknown before reset
   vt_share: PASS SLVT share 4.0% (limit 28%)
   utilization: PASS aspect 1.5002 (+0.01%), utilization 61.8% from 53.3% at the floorplan, 61.2% from 52.7% without the 1548 spare cells
   clock_tree: PASS insertion delay 289.7 ps, skew 42.1 ps
   floorplan check passed
   Total: 1,990 hold buffers, 162.567 um2, 128.608 uW, 0.196% of the block's 65.67 mW summed over the same table.
   spare_report: PASS 86 clusters, 1548 spare instances, 20 of them used
   equiv_job: 20 used spares kept, 4 of them flip-flops named after their registers, and 4 tie cells that hold their other pins
   equiv_job: 1524 spare instances removed from the copy of the netlist
   expect_difference: PASS verdict NOT-EQUIVALENT at hrdata[10]

The job on the ECO's netlist ended EQUIVALENT, and the one on release 1.4's
netlist found the difference at ``hrdata[10]`` in the second cycle;
``hrdata[10]`` is one of the read data bits that the new revision in ``ID``
changes.
The equivalence job on the ECO's netlist took 31 s at four threads. With the
RTL patch of runs 28 and 29, which kept a fourth bit behind each clock gate,
the same job ended INCONCLUSIVE: the synthesis stages paired every register
but two compare points, the held copy's and the core capture's bit 3 at the
first cycle, were left undecided, and the search that followed found no
relation in the time left. Five runs of 6 to 16 minutes, at four and eight
threads and with the checker's options that read clock gates as enables,
skip the first cycle or start after the resets, ended the same way. The same
job on the patched synthesis, with no spare flop, was EQUIVALENT. Those runs
used run 28's netlist, whose logic differs from run 29's only by the buffer.

``make eco-views-check`` read the ECO's views back, held all 473 pins of the
abstract to their edges and the pin map, and found the LEF abstract equal to
release 1.4's byte for byte. The spare report lists, to the free spares,
561 cells beyond the budget of 27.05 ps for a NOR2 (worst 44.1 ps, 36.3 um),
247 for a flop (35.8 ps), 19 for an AO22, 11 for an AND5 and 3 for an AO32;
every other kind still reaches every cell within the budget.

6. Touched paths and every endpoint
===================================

``make eco-slacks`` times every endpoint of both layouts in functional mode,
on the flow's own extraction (``eco/endpoint_slacks.tcl``), and
``eco/compare_slacks.py`` compares them. An endpoint is near the patch when it
lies in the fan-out of the 56 rerouted nets through gates alone.

.. table:: Touched paths, flow extraction, worst of the corners (run 30's layout)

   ==============================================  ===============  ===============  ===============  ===============
   Endpoint                                        Setup before     Setup after      Hold before      Hold after
   ==============================================  ===============  ===============  ===============  ===============
   ``covers_product_q``, D (worst near the patch)  +95.0 ps         +94.9 ps         +56.1 ps         +72.7 ps
   ``covers_area_q``, D (keep term)                +279.1 ps        +278.8 ps        +40.9 ps         +40.9 ps
   ``culled_increment[0]``, D                      +213.7 ps        +212.3 ps        +80.8 ps         +80.9 ps
   ``active_config[0]``, D (enable ``_0444_``)     +424.7 ps        +322.9 ps        +59.2 ps         +59.2 ps
   ``active_config[7]``, D                         +457.3 ps        +355.0 ps        +37.3 ps         +37.3 ps
   ``hrdata[3]``                                   +629.6 ps        +472.8 ps        +104.9 ps        +85.5 ps
   ``hrdata[8]``                                   +660.7 ps        +572.6 ps        +103.4 ps        +123.5 ps
   ``hrdata[9]``                                   +652.6 ps        +569.1 ps        +105.6 ps        +124.0 ps
   ``hrdata[10]``                                  +612.3 ps        +524.5 ps        +106.1 ps        +130.5 ps
   spare_80_flop, D (fabric bit)                   not timed        +947.0 ps        not timed        +24.7 ps
   spare_71_flop, D (held copy)                    not timed        +769.0 ps        not timed        +75.4 ps
   spare_61_flop, D (core capture)                 not timed        +518.0 ps        not timed        +59.0 ps
   spare_64_flop, D (active bit)                   not timed        +347.1 ps        not timed        +96.5 ps
   ==============================================  ===============  ===============  ===============  ===============

The spare flops' D pins were tied before the ECO and so were not timed as
data. The largest losses near the patch are on the AHB read path and on the
active configuration, whose enable ``_0444_`` took two more loads and 32 um
of wire; each keeps more than +320 ps of setup.

Of 43,712 endpoints, 28,870 have a setup check and 28,493 a hold check; 576
of each lie near the patch. Away from the patch, 32 endpoints lost more than
2 ps of setup, at most 6.5 ps (``u_snapshot_receive.counters[22]``, scan
input), and the least slack among them after the ECO is +267.8 ps
(``u_assembler.buffer[1][6]``). They lie beside the new wires in the AHB
slave and at pins of two SRAMs; coupling to the new wires is the likely
cause, and was not traced. No endpoint away
from the patch lost more than 2 ps of hold; the largest loss is 0.98 ps. The
worst setup away from the patch is +86.0 ps and the worst hold +14.57 ps, both
unchanged. The full list is build/eco/slacks/compare.rpt.

7. Open points
==============

- The 32 setup endpoints above lost more than 2 ps, all with more than
  +267 ps left.
- ``u_ahb.u_commit_apply._0444_``, a net of release 1.4's cells, is listed by
  the patch's drive estimate at 229 ps against its mark of 224 ps; the flow
  read 246 ps and the sign-off passed its slew.
- The four spare flops are on no scan chain, so scan neither loads nor
  observes the keep bit's registers and the gates between them (doc/spec.rst,
  section 8.4).
- The patch's drive estimate runs about a fifth below the timing on run 28's
  layout; its mark is set from that one layout.
