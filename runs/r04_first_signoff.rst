.. ===========================================================================
..  r04_first_signoff.rst
..  First full sign-off run and RTL freeze
.. ===========================================================================

=======================================
Run 7: first full sign-off, RTL freeze
=======================================

Run 7 is ``make signoff`` on a clean checkout of commit 8a2c7c6: synthesis,
the layout flow to GDS, ``signoff run signoff/pevensey_clip.toml`` in full
(modes ``func`` and ``shift``, corners SS, TT and FF), and the project's own
checks. It took 46 minutes 44 seconds, of which the sign-off command took 35.
The layout is the same as run 6, because the RTL and the flow had not changed.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL pevensey_clip (not signed off): 25 passed; failed: structure,
   crossings, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Failed items and what followed

   ===========  ==========================================================  ================================
   Check        Report line                                                 Fix
   ===========  ==========================================================  ================================
   structure    1 unread inputs not listed under [[allow]]                  ``[[allow]]`` entry with its
                what = "unread_input": htrans[0]                            reason: an AHB-Lite slave needs
                                                                            only ``htrans[1]``
   crossings    other/rst_n: rst_n: matches no crossing that an earlier     The ``shift`` entry for
                entry has not taken                                         ``rst_n`` removed: mode shift is
                                                                            not searched
   ir           drop/VDD: 7.3381 % (at most 2), 46.2 mV at                  pending, see below
                u_clip.u_poly0.u_macro; drop/VSS: 8.0322 %, 50.6 mV
   record       no runs/signoff.csv yet                                     recorded by the next run
   ===========  ==========================================================  ================================

Run 8 repeated the sign-off command alone, with ``--record``, on the same
layout after those two configuration fixes (commit cc24be2 for the
configuration; 35 minutes 10 seconds). It wrote runs/signoff.csv, and ended

.. code-block:: text

   SIGNOFF FAIL pevensey_clip (not signed off): 27 passed; failed: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure equal to run 7's. The pending rows for the IR drop were
written while it ran and were not read by it, so the verdict is FAIL and not
OPEN. A run of ``--only power,ir`` on the same layout afterwards (20 minutes)
read them and reported the drop as open, with the same figures.

Static IR drop
==============

The ten worst nodes of each rail are the ten SRAMs' supply pins, from 18 to
46 mV on VDD, while no standard cell drops more than 6 mV. The power report
gives each SRAM 4.6 to 4.7 mW from its own typical-only view, and the locked
limit's ``macro_mw`` of 1.5 and 1.0 mW is added to that, so every SRAM is
taken at 5.7 to 6.2 mW where the specification takes 1.0 to 1.5 mW. Of the
79.0 mW of the workload, 60.7 mW is macro power. Scaled in proportion to the
specified SRAM power, the SRAM drops would be about 1 to 1.5%; that is an
estimate, not a run. The item stands in signoff/pending, and the grid over
the SRAM row is the place to strengthen it if the limit stays as it is.

Figures
=======

.. table:: Main figures of run 7

   ========================================  ==================================
   Figure                                    Value
   ========================================  ==================================
   Setup slack, func, SS / TT / FF           +13.2 / +243.5 / +335.0 ps
   Hold slack, func, SS / TT / FF            +30.5 / +17.4 / +6.4 ps
   Setup slack, shift, SS                    +717.4 ps
   Core clock insertion delay and skew, SS   293.7 ps and 56.7 ps (own check)
   Port-register skew to the mean, clk, SS   26.3 ps (at most 58.8)
   Clock pin slew, TT                        31.9 ps (at most 60)
   Synthesized cells                         70,593 (70,435 without buffers)
   Placed cells, cell area                   81,366, 12,140 um2
   Die                                       196.452 x 130.950 um, 25,725 um2
   Utilization                               52.4% at the floorplan, 61.3% final
   SLVT share                                3.3% (own check)
   Wire length, vias                         784,749 um, 1,053,347
   Router violations, DRC                    0, 0 (76,362 stock markers)
   Power on the workload                     78.99 mW (60.68 mW in the SRAMs)
   Static IR drop                            7.34% VDD, 8.03% VSS
   Coverage, lines and branches              99.35%, 98.09%
   Mutants, all and control                  96.7%, 100%
   Gate-level runs                           all ten runs on both netlists from
                                             four starts each
   ========================================  ==================================

The own checks all passed on the final netlist and layout: scan shift through
the eight chains (1,890 to 1,895 flops on ``clk``, 596 on ``hclk``), the X
check on the RTL and the final netlist, SLVT share, outline and utilization,
and clock insertion and skew.

RTL freeze
==========

The RTL is frozen as of this run. The last RTL change is commit d20e9ea; runs
6 and 7 and every later commit build that RTL. The outline that the 53%
starting utilization gives at freeze is a die of 196.452 x 130.950 um
(25,725 um2), aspect 1.500, with a core of 192.132 x 126.630 um. The
starting utilization measured on the floorplan is 52.4%, because the outline
is rounded up to whole rows and sites and the die, not the core, holds the
aspect ratio. From here an RTL change needs a reason from a report, a review
or a failing test.
