.. ===========================================================================
..  r16_release14.rst
..  Release 1.4 sign-off
.. ===========================================================================

======================
Run 27: release 1.4
======================

Release 1.4 is commit 504f96a: the sources with cull mode 3 laid out again in
the frozen outline, with 86 spare clusters (doc/spec.rst, sections 8.3 and
10, and ``runs/r15_release14.rst``). Run 27 cloned that commit afresh beside
the locked limits and testbench, so that the lock was compared, and ran
``make signoff`` at THREADS=8 in 57 minutes 21 seconds (3,441 s). The
synthesized netlist and every stage's DEF from the floorplan to the final
one came out byte for byte equal to run 26's, as did the final netlist and
SPEF, the LEF abstract and both timing models. The GDS differs from run 26's
only in the dates of its library and cell headers. The spare report passed
after each of the seven stages from the spare stage on, the sign-off passed
with its record compared against runs/signoff.csv, and every own check
passed.

::

   spare_report: PASS 86 clusters, 1548 spare instances
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   xcheck: PASS 47 samples of 6 outputs, 5 unknown before reset
   vt_share: PASS SLVT share 4.0% (limit 28%)
   utilization: PASS aspect 1.5002 (+0.01%), utilization 61.8% from 53.3% at the floorplan, 61.2% from 52.7% without the 1548 spare cells
   clock_tree: PASS insertion delay 289.7 ps, skew 42.1 ps

The release bars were then applied to the same build: ``signoff run
signoff/pevensey_clip.toml --release`` passed in 40 minutes 41 seconds, with
the lock and the record compared.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record was not written again: run 26 wrote it on the same layout, and
both of run 27's sign-off runs compared every figure with it.

CI passed on a clean clone of 504f96a with an empty HOME in 998 s, beside run
27's sign-off.

The project's equivalence job on the placed netlist is not part of ``make
signoff``. It runs in CI, where it removed the 1,548 spare instances and
proved the placed netlist of 504f96a equal to the RTL.
