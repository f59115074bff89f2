.. ===========================================================================
..  r14_release.rst
..  Release 1.3 sign-off
.. ===========================================================================

======================
Run 24: release 1.3
======================

Release 1.3 is commit f0a7e70: release 1.2's layout with ECO 1, cull mode 3
(doc/spec.rst, section 10, and ``runs/r13_eco1.rst``). Run 24 cloned that
commit afresh beside the locked limits and testbench, so that the lock was
compared, and ran ``make signoff`` at THREADS=8 in 1 hour 41 minutes
(6,075 s). The flow rebuilt release 1.2's placed and final DEF byte for byte,
and the ECO stage rebuilt the gate-level patch and the ECO's final DEF of
runs 22 and 23 byte for byte. Both configurations passed, with their records
compared against runs/signoff.csv, and every own check passed on both
layouts.

::

   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 893 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   xcheck: PASS 47 samples of 6 outputs, 5 unknown before reset
   clock_tree: PASS insertion delay 285.9 ps, skew 35.0 ps
   floorplan check passed
   Verdict: EQUIVALENT (exit 0)
   Found difference for PO: hrdata[8] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   expect_difference: verdict NOT-EQUIVALENT, 1 differences shown

The scan shift, four-state simulation, SLVT share, utilization and clock tree
checks ran on both final netlists, the floorplan and scan-order check on the
ECO's final DEF. The first verdict is ``make eco-equiv`` (the ECO's final
netlist against the patched RTL). The second is ``make eco-equiv-base``:
release 1.2's final netlist against the patched RTL, where the equivalence
job found the difference at ``hrdata[8]``, the new revision bit, at eight
threads. At four threads, in runs 22 and 23, the same job had stopped at
INCONCLUSIVE. ``make eco-views-check`` read the ECO's views back and found
its LEF abstract equal to release 1.2's.

The release bars were then applied to the same build, one configuration at
a time: ``signoff run signoff/pevensey_clip.toml --release`` passed in 34
minutes 41 seconds and ``signoff run signoff/pevensey_clip_eco1.toml
--release`` in 38 minutes 5 seconds, both with their records compared.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's record was not written again: run 23 wrote it on the same layout,
and run 24's two sign-off runs of the ECO compared every figure with it.

.. table:: Main figures of release 1.3, run 24

   =====================================  ==============================
   Figure                                 Value
   =====================================  ==============================
   Setup slack at SS, func and shift      +26.1 ps, +767.1 ps
   Hold slack at FF, TT and SS            +10.5, +18.4, +29.0 ps
   Cells added, moved, nets rerouted      9, 0, 56
   Placed cells                           80,352
   Cell area                              12,094.7 um2
   Wire length                            738,795 um
   Power (estimate)                       79.20 mW
   Static IR drop (estimate)              1.63%
   Strip cycles per triangle              3.000
   Clip cycles, one plane                 59
   Router and DRC violations              0, 0 judged
   Coverage, lines and branches           99.16%, 97.94%
   Mutants, all and control               96.7%, 100%
   =====================================  ==============================

CI (``.ci/run`` on a clean clone with an empty HOME) passed at f0a7e70 in
984 s, beside run 24. The commits after the release add only documents and
this record.
