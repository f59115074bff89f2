.. ===========================================================================
..  r12_release.rst
..  Release 1.2 sign-off
.. ===========================================================================

======================
Run 21: release 1.2
======================

Release 1.2 is commit 3935a2b. It orders the scan chains by clock branch
(doc/spec.rst, section 8.2, and ``runs/r11_scan_order.rst``); the RTL, the
outline, the pin map and the limits are those of release 1.1. Run 21 cloned
that commit afresh beside the locked limits and testbench, so that the lock
was compared, and ran ``make signoff`` at THREADS=8 in 47 minutes 44 seconds.
The flow rebuilt the layout of run 20 exactly (the same placed and final DEF,
byte for byte), and the run ended as below, with the record compared against
runs/signoff.csv of run 20 and every own check passed.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1903, 1904, 1903, 1904, 1903, 1904, 1904, 596)
   xcheck: PASS 47 samples of 6 outputs, 4 unknown before reset
   xcheck: PASS 47 samples of 6 outputs, 5 unknown before reset
   vt_share: PASS SLVT share 3.6% (limit 28%)
   utilization: PASS aspect 1.5002 (+0.01%), utilization 61.1% from 52.7% at the floorplan
   clock_tree: PASS insertion delay 285.9 ps, skew 35.0 ps

The release bars were then applied to the same build by ``signoff run
signoff/pevensey_clip.toml --release``.

It passed every release bar in 37 minutes 39 seconds, with the record
compared against runs/signoff.csv of run 20, and printed the same notes as run
20 (doc/verification.rst, section 5), but for the record's own note that run
20 wrote the figures.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record was not written again: run 20 wrote it on the same layout
(``signoff run --record``), and run 21 compared every figure with it.

.. table:: Main figures of release 1.2, run 21

   =====================================  ==============================
   Figure                                 Value
   =====================================  ==============================
   Setup slack at SS, func and shift      +54.1 ps, +767.3 ps
   Hold slack at FF, TT and SS            +10.5, +18.4, +29.0 ps
   Hold buffers                           1,908 (4,284 in release 1.1)
   Hold buffers on scan hops across       19 (2,622 in release 1.1)
   clock branches
   Scan chains, crossings between         116 (4,743 in release 1.1)
   clock branches
   Strip cycles per triangle              3.000
   Clip cycles, one plane                 59
   Die area                               25,725.4 um2
   Utilization, start and final           52.7%, 61.1%
   Synthesized cells (registers)          70,966 (13,921)
   Placed cells                           80,343
   Signal pins at the pin map             473 of 473
   Clock insertion delay and skew, SS     285.9 ps, 35.0 ps
   Power (estimate)                       79.23 mW, 60.67 mW in SRAMs
   Static IR drop (estimate)              1.63% VDD, 1.27% VSS
   Router and DRC violations              0, 0 judged
   Coverage, lines and branches           99.16%, 97.94%
   Mutants, all and control               96.7%, 100%
   =====================================  ==============================

The hold buffers are those of ``make hold-buffers`` on the layout of run 20,
which run 21 rebuilt. The DRC deck sampled 56 of the die's 280 windows, as in
every run, and no second draw was made on this layout. CI (``.ci/run`` on a
clean clone with an empty HOME) passed at e628e6b in 804 s; the commits after
it up to the release change only documents.
