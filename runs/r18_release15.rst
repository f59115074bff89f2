.. ===========================================================================
..  r18_release15.rst
..  Release 1.5 sign-off
.. ===========================================================================

======================
Run 31: release 1.5
======================

Release 1.5 is commit 35bb81a: release 1.4's layout, which make builds from
the sources of commit 504f96a unchanged, with ECO 2 in the metal layers
alone (doc/spec.rst, sections 8.4 and 10, and ``runs/r17_eco2.rst``). Run 31
cloned that commit afresh beside the locked limits and testbench, so that the
lock was compared, and ran ``make signoff`` at the default of four threads in
58 minutes 18 seconds (3,498 s). It built release 1.4's layout, the patched
copy and its synthesis, the patch and the metal-only stage, and then ran both
sign-off configurations and the project's own checks on both layouts.

Every file of the build below came out byte for byte equal to the build of
runs 29 and 30: the synthesized netlist and every stage's DEF of release 1.4
from the floorplan to the final one, its final netlist and SPEF, its LEF
abstract and timing models; the patched synthesis, the connection list and
the generated spare assignment (which make compares with the committed one);
the ECO's final DEF, netlist and SPEF; and every view of the ECO, its LEF
abstract, timing models, constraints, netlist and SPEF. Both GDS files differ
from that build's only in the dates of their library and cell headers.

::

   spare_report: PASS 86 clusters, 1548 spare instances
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   xcheck: PASS 47 samples of 6 outputs, 5 unknown before reset
   vt_share: PASS SLVT share 4.0% (limit 28%)
   clock_tree: PASS insertion delay 289.7 ps, skew 42.1 ps
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip_eco2: 31 passed; not applicable: antenna, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   floorplan check passed
   spare_report: PASS 86 clusters, 1548 spare instances, 20 of them used
   expect_difference: PASS verdict NOT-EQUIVALENT at hrdata[10]

The spare report passed after each of the seven stages of release 1.4 from
the spare stage on. Both sign-offs passed with their records compared
against runs/signoff.csv (17 of 17 figures each). On the ECO's layout the
scan shift, the four-state simulation, the SLVT share, utilization, the clock
tree, the floorplan and scan-order check, the hold buffers (1,990), the spare
report with the used list and the equivalence job (EQUIVALENT) passed, and
the job on release 1.4's netlist found the difference at ``hrdata[10]``.
``make eco-views-check`` read the ECO's views back, held every pin of its
abstract to its edge and the pin map, and found the abstract equal to
release 1.4's byte for byte.

``signoff run --release`` then ran on that build, one configuration at a
time, and passed every release bar of both, with the lock and the records
compared::

   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pevensey_clip_eco2: 31 passed; not applicable: antenna, levels, faults

The runs took 20 minutes 38 seconds and 17 minutes 40 seconds, and their
reports mark them as release runs with no check left out.

The figures of run 31 are those of runs 26 and 30, given in the README and
in ``runs/r17_eco2.rst``.
