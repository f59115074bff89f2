.. ===========================================================================
..  r02_rtl_timing.rst
..  Placement after the RTL timing and latency fixes
.. ===========================================================================

=======================================
Run 2: RTL timing and latency fixes
=======================================

Run 2 is ``make place`` at commit d20e9ea. Between runs 1 and 2 these RTL
changes were made, each for a path or a figure that run 1 showed.

.. table:: Changes between runs 1 and 2

   ===========================  ==========================================================
   Unit                         Change
   ===========================  ==========================================================
   Reciprocal                   Coefficient products kept in carry-save form in E2, one
                                multi-operand sum in E3, clamp moved to E4
   FMA lanes                    Product in two rows; the top product bit is registered as
                                two halves and joined in E3
   Cull                         Both area products summed as Booth rows in one tree;
                                pixel-centre test moved onto the held triangle
   Order buffer                 Room and free-entry updates precomputed
   Assembler, order buffer      Queue bypass, reservation with the clip request, early
                                completion (23 to 15 cycles of the clip path)
   Clip engine                  Read order from the outcodes, early start of the first
                                intersection, critical chain first (47 to 43 cycles)
   ===========================  ==========================================================

.. table:: Before and after

   ==============================  =========  =========
   Figure                          Run 1      Run 2
   ==============================  =========  =========
   Cells after synthesis           71,932     70,603
   Setup WNS at placement          -67.1 ps   +30.4 ps
   Setup TNS at placement          -459.1 ps  0.0 ps
   Hold WNS at placement           +26.6 ps   +9.3 ps
   clip_one_plane_cycles           70         58
   strip_cycles_per_triangle       3.000      3.000
   ==============================  =========  =========

The die is 196.45 x 130.95 um (aspect 1.5002) for a starting utilization of
53%; placement, with scan flops, port buffers and electrical repair, reaches
58.8%. The floorplan check passed: ten SRAMs in five facing pairs along the
north edge, every port on its edge, signal pins up to M7 and supply pins on M9,
seven chains of 1,890 to 1,895 flops on ``clk`` and one of 596 on ``hclk``.

No timing repair runs before the clock tree, so the slack above is the RTL's
own. Hold is judged properly only after the tree, at FF.
