.. ===========================================================================
..  r08_release.rst
..  Release 1.0 sign-off
.. ===========================================================================

======================
Run 17: release 1.0
======================

Release 1.0 is commit 09ad5f3. Run 17 cloned that commit afresh beside the
locked limits, so that the lock was compared, and ran ``make signoff`` at
THREADS=8 in 55 minutes 31 seconds. The flow rebuilt the layout of run 16
exactly, and the run ended as below, with every own check passed.

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS 8 chains shift (lengths 1904, 1904, 1904, 1904, 1904, 1904, 1901, 596)
   vt_share: PASS SLVT share 4.3% (limit 28%)
   utilization: PASS aspect 1.5002 (+0.01%), utilization 61.7% from 52.7% at the floorplan
   clock_tree: PASS insertion delay 279.2 ps, skew 38.5 ps

The release bars were then applied to the same build by ``signoff run
signoff/pevensey_clip.toml --release``.

It passed every release bar in 31 minutes 19 seconds, with the record
compared against runs/signoff.csv of run 12, and printed the same notes as
the whole run (doc/verification.rst, section 5).

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pevensey_clip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command refuses ``--record`` together with ``--release``, so the
record was written in a run of its own, ``--only
slack,placement,routing,power --record``, on the same build. It renewed hold
(+13.8 ps), setup (+42.0 ps), cell area, wire length and power in
runs/signoff.csv. A first attempt to run the release bars at the same time as
that run was stopped by the kernel for lack of memory after 13 minutes, with
no verdict. The release bars were then run alone.

.. table:: Main figures of release 1.0, run 17

   =====================================  ==========================
   Figure                                 Value
   =====================================  ==========================
   Setup slack at SS, func and shift      +42.0 ps, +813.2 ps
   Hold slack at FF, TT and SS            +13.8, +21.8, +34.2 ps
   Strip cycles per triangle              3.000
   Clip cycles, one plane                 59
   Die area                               25,725.4 um2
   Utilization, start and final           52.7%, 61.7%
   Synthesized cells (registers)          70,966 (13,921)
   Placed cells                           82,600
   Clock insertion delay and skew, SS     279.2 ps, 38.5 ps
   Power (estimate)                       79.38 mW, 60.68 mW in SRAMs
   Static IR drop (estimate)              1.63% VDD, 1.27% VSS
   Router and DRC violations              0, 0 judged
   Coverage, lines and branches           99.16%, 97.94%
   Mutants, all and control               96.7%, 100%
   =====================================  ==========================

The DRC deck samples 56 of the die's 280 windows of 10 um in each run. A
second draw, ``--only drc --seed 2`` on the layout of run 16, which run 17
rebuilt exactly, checked another 56 windows and found no judged marker
(77,692 stock markers). How far the two draws overlap was not measured, so
most of the die is still checked by the router's own rule check alone.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 09ad5f3 in
938 s.
