.. ===========================================================================
..  r10_release.rst
..  Release 1.1 sign-off
.. ===========================================================================

======================
Run 19: release 1.1
======================

Release 1.1 is commit de7ae5a. It fixes every signal pin by the pin map of
doc/spec.rst, section 8.1 (``runs/r09_pin_map.rst``); the RTL, the outline
and the limits are those of release 1.0. Run 19 cloned that commit afresh
beside the locked limits, so that the lock was compared, and ran ``make
signoff`` at THREADS=8 in 51 minutes 45 seconds. The flow rebuilt the layout
of run 18 exactly (the same final DEF, byte for byte), and the run ended as
below, with the record compared against runs/signoff.csv of run 18 and every
own check passed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1904, 1904, 1904, 1904, 1904, 1904, 1901, 596)
   vt_share: PASS SLVT share 3.7% (limit 28%)
   utilization: PASS aspect 1.5002 (+0.01%), utilization 61.8% from 52.7% at the floorplan
   clock_tree: PASS insertion delay 289.9 ps, skew 46.5 ps

The release bars were then applied to the same build by ``signoff run
signoff/pevensey_clip.toml --release``.

It passed every release bar in 39 minutes 34 seconds, with the record
compared against runs/signoff.csv of run 18, and printed the same notes as
run 18 (doc/verification.rst, section 5).

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record was not written again: run 18 wrote it on the same layout
(``signoff run --record``), and run 19 compared every figure with it.

.. table:: Main figures of release 1.1, run 19

   =====================================  ==========================
   Figure                                 Value
   =====================================  ==========================
   Setup slack at SS, func and shift      +33.9 ps, +817.9 ps
   Hold slack at FF, TT and SS            +13.4, +21.7, +32.2 ps
   Strip cycles per triangle              3.000
   Clip cycles, one plane                 59
   Die area                               25,725.4 um2
   Utilization, start and final           52.7%, 61.8%
   Synthesized cells (registers)          70,966 (13,921)
   Placed cells                           82,623
   Signal pins at the pin map             473 of 473
   Clock insertion delay and skew, SS     289.9 ps, 46.5 ps
   Power (estimate)                       79.40 mW, 60.67 mW in SRAMs
   Static IR drop (estimate)              1.63% VDD, 1.27% VSS
   Router and DRC violations              0, 0 judged
   Coverage, lines and branches           99.16%, 97.94%
   Mutants, all and control               96.7%, 100%
   =====================================  ==========================

The DRC deck sampled 56 of the die's 280 windows, as in every run, and no
second draw was made on this layout. CI (``.ci/run`` on a clean clone with an
empty HOME) passed at de7ae5a in 1,006 s, beside run 19.
