.. ===========================================================================
..  r20_release16.rst
..  Release 1.6 sign-off
.. ===========================================================================

======================
Run 34: release 1.6
======================

Release 1.6 is commit e8c1d67: release 1.4's layout, which make builds from
the sources of commit 504f96a unchanged, with ECO 2 and then ECO 3 in the
metal layers alone (doc/spec.rst, sections 8.4, 8.5 and 10,
``runs/r17_eco2.rst`` and ``runs/r19_eco3.rst``). Run 34 cloned that commit
afresh beside the locked limits and testbench, so that the lock was
compared, and ran ``make signoff`` at eight threads in 66 minutes 26 seconds
(3,986 s). It built release 1.4's layout, ECO 2's copy, synthesis, patch and
metal-only stage, ECO 3's copy, synthesis, patch and metal-only stage on ECO
2's layout, and then ran the three sign-off configurations and the project's
own checks on the three layouts.

Every file compared below came out byte for byte equal to the build of
run 33: release 1.4's detailed placement, final DEF, netlist and SPEF, LEF
abstract and SS and FF timing models; ECO 2's connection list and final DEF,
netlist and SPEF; ECO 3's connection list and final DEF, netlist and SPEF.
The three GDS files differ from that build's only in the dates of their
library and cell headers (compared with those dates zeroed).

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pevensey_clip_eco2: 31 passed; not applicable: antenna, levels, faults
   spare_report: PASS 86 clusters, 1548 spare instances, 20 of them used
   expect_difference: PASS verdict NOT-EQUIVALENT at hrdata[10]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip_eco3: 31 passed; not applicable: antenna, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   clock_tree: PASS insertion delay 289.7 ps, skew 42.1 ps
   floorplan check passed
   spare_report: PASS 86 clusters, 1548 spare instances, 21 of them used
   expect_difference: PASS verdict NOT-EQUIVALENT at vtx_ready

The spare report passed after each of the seven stages of release 1.4 from
the spare stage on. The three sign-offs passed with their records compared
against runs/signoff.csv (17 of 17 figures each). On each layout the scan
shift, the four-state simulation, the SLVT share, utilization and the clock
tree passed; on the two ECO layouts also the floorplan and scan-order check,
the hold buffers (1,990), the spare report with the used list, the
equivalence job on the ECO's netlist (EQUIVALENT) and on the netlist before
it (NOT-EQUIVALENT, at ``hrdata[10]`` and at ``vtx_ready``), and the views'
read-back with the LEF abstract equal to release 1.4's byte for byte.

``signoff run --release`` then ran on that build, one configuration at a
time, with the lock and the records compared::

   SIGNOFF PASS pevensey_clip_eco3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pevensey_clip_eco2: 31 passed; not applicable: antenna, levels, faults

The runs took 16 minutes 13 seconds (ECO 3), 14 minutes 52 seconds (release
1.4's layout) and 18 minutes 9 seconds (ECO 2), and their reports mark them
as release runs with no check left out.

CI (``.ci/run``) passed on a clean clone of e8c1d67 with only ``PATH`` set
and an empty ``HOME`` in 299 s, beside the start of run 34.

The figures of run 34 are those of runs 26, 30 and 33, given in the README,
``runs/r17_eco2.rst`` and ``runs/r19_eco3.rst``.
