.. ===========================================================================
..  verification.rst
..  Testbench runs, unit benches and known misses
.. ===========================================================================

===============================
pevensey-clip verification
===============================

1. Top-level testbench
======================

``tb/tb_pevensey_clip.sv`` was written from doc/spec.rst and
doc/interface.rst, separately from the RTL. Every beat on the setup port is
compared, in order and bit for bit, with the beats that the reference model
(``model/pevensey_model``) computes for the same stimulus. The stimulus and the
expected beats are written into tests/cases/ by ``tests/cases/gen_cases.py``.
The result of an index beat depends on which vertices were accepted before it,
so each beat carries that vertex count and the bench offers it only once
exactly that many vertices have been accepted. Within that rule both input
ports run side by side and may be stalled. The bench holds twelve runs, the
most that the sign-off command allows. They are listed below.

.. table:: Bench runs

   ======================  ====================================================================
   Run                     Contents
   ======================  ====================================================================
   ``workload``            Strip of 1,200 triangles, nothing culled or clipped, setup always
                           ready; prints ``strip_cycles_per_triangle``; power activity
   ``clip_latency``        One triangle crossing each of the six planes, and two near-plane
                           triangles with a vertex behind the eye (negative w), each with its
                           vertices retired and the block idle; prints
                           ``clip_one_plane_cycles`` (the worst)
   ``random``, seeds 1, 2  Visible, culled, rejected and clipped triangles with random stalls
                           on all three ports
   ``ahb``                 Register access and reset values, ERROR responses, commits during
                           traffic, error clearing, counters
   ``errors``              Slot errors, NaN and infinite positions, zero and denormal w,
                           divide overflow inside the view volume, a clipped primitive
                           discarded for an infinite Z followed by one that is not; points
                           at infinity and divide overflows outside a guard-band plane, which
                           are clipped, and flagged vertices inside every clip plane, which
                           discard their triangle even when another vertex is outside one
   ``ordering``            Slot ordering: rewritten held slots, a ring of three slots, vertices
                           that older beats still need; beats on slots written before a commit
                           (discarded with ``ERRORS[2]``, then drawn under the new viewport
                           once the vertices are sent again), and a commit between two strip
                           beats on the same slots, written while the core is idle and while
                           it is busy
   ``reset_core``          ``rst_n`` alone in mid-traffic, after every vertex count modulo
                           eight and during each commit phase, with a transfer in the first
                           cycle after it ends
   ``reset_fabric``        ``hresetn`` alone likewise, with an AHB write and read in the first
                           cycle after it ends, and a commit behind an abandoned one
   ``review``              Directed cases of the design review (R3, R4, R5, R8), guard-band
                           and FMA rounding corner cases, zero-area triangles across the 16.8
                           range, areas of plus and minus 2^i, zero-area fan triangles;
                           32 pairs of triangles (A, B, C) and (B, A, D) sharing an edge cut by
                           the near plane, in both orders, half of them with D outside gb right;
                           vertices just beyond the far plane whose z and w differ only in the
                           low fraction bits, which keep the far pass after a near pass
   ``powerup``             Both resets from power-up: every register read from the first
                           cycle after ``hresetn``, no commit in flight, beats on every
                           unwritten slot, triangles under the reset configuration, then the
                           first commit
   ``cull_all``            Cull mode 3 committed during traffic, then mode 1 with clockwise
                           front faces, then mode 3 with the winding bit set. Each commit is
                           written while clipped and unclipped triangles of both windings are
                           in the clip engine and the order buffer, with setup stalled, and
                           the phase after it opens with the same mix. The mode 3 phases add
                           an out-of-range slot, a NaN vertex, rejected triangles and a
                           primitive that clipping empties
   ======================  ====================================================================

Every check of ``ERRORS`` and the counters also reads ``ID``, which must be
0x50430300. In ``cull_all`` each commit must be written with triangles still
on their way: ``CNT_CULLED`` plus ``CNT_TRI_OUT``, read after the ``COMMIT``
write, must be below the previous phase's final sum. The snapshot lags the
core, so this check can pass too easily, but it never fails wrongly. The run
and the ``ID`` check came with release 1.3's change (section 6), and are part
of the bench from release 1.4 on.

``python3 tb/run.py`` builds the bench with Verilator and runs it outside the
sign-off command; ``TB_BUILD`` chooses the build folder. It takes its runs from
the bench section of design.json, which the sign-off command runs.

Besides the checks at the ports, every bench run on the RTL checks one
assertion. ``difference_finite`` in ``pc_clip_slot`` fails when a clip slot
captures an s = dA' - dB' that is infinite or NaN. It stands in the RTL,
because the sign-off command does not let the bench reach inside the design,
so the clip unit bench carries it too, and it is checked under Verilator and
under the simulator alike. Synthesis drops it, as does the reading of the RTL
for mutants, so the netlist, the gate-level runs and the mutants are as before.
In release 1.2 the eleven runs checked it at 1,550 intersections, all
finite. A copy of the RTL whose s operation takes an infinite dA' fails it at
the first intersection of ``clip_latency`` and of both ``random`` runs, in
both simulators.

The generator also checks the model where a rule is easy to break unseen. For
each pair of triangles that share a clipped edge it stops unless the one output
vertex with b2 = 0 and 0 < b1 < 1 has the same X, Y, Z and 1/w in both.

A simulation that starts every flip-flop at 0 cannot show a missing reset, so
``python3 tb/run.py powerup_random`` builds a second bench in which every
flip-flop, SRAM word and bench variable starts at a value drawn from a seed,
and runs ``powerup`` from seeds 1 to 16. It fails if any seed fails. It runs
in CI as ``make powerup-random`` and is not part of the sign-off bench. Note that the simulator gives every word of one
SRAM the same start value, so a slot whose valid bit powers up set may hold a
word that its flags discard. The first beat of ``powerup`` therefore names one
slot alone, and ``ERRORS[2]`` is checked after it.

The checks for the commit rule, flagged vertices outside a clip plane, points on
a shared clipped edge, the near-plane latency with a vertex behind the eye, and
power-up were first run on RTL that predates those rules, with the results
below. Each failing check was also run alone on that RTL and failed alone.

.. table:: Runs on the RTL that predates the commit and flagged-vertex rules

   ==================  =======  ==============================================================
   Run                 Result   Cause
   ==================  =======  ==============================================================
   ``errors``          FAIL     The point at infinity and the divide overflows outside a
                                guard-band plane are discarded, not clipped; the bench stops
                                at its watchdog
   ``ordering``        FAIL     Beats on slots written before a commit are drawn with the old
                                screen words, ``ERRORS[2]`` stays 0
   ``clip_latency``    PASS     ``clip_one_plane_cycles`` reads 159 against 64, from the two
                                triangles behind the eye, whose guard-band passes are not
                                yet skipped (doc/spec.rst, section 6.5)
   ``review``          PASS     Shared clipped edges give one point
   ``powerup``         PASS     Also from random starts, seeds 1 to 16
   ==================  =======  ==============================================================

On the RTL of commit ea5decc, which skips clip planes that no vertex lies
outside, marks the slots unwritten on a commit and clips flagged vertices
outside a clip plane, ``tb/run.py all`` passed all eleven runs, with
``strip_cycles_per_triangle`` 3.000 and ``clip_one_plane_cycles`` 59 (the
behind-the-eye triangles; the six single-plane triangles take 58), and
``powerup_random`` passed on all 16 seeds. The clip unit bench passed 230
checks, and the four-state X check of the RTL passed.

On the sources of commit f607283, which took release 1.3's change, ``signoff
run --only lock,design,bench`` passed the lock, the design file and the bench
(16 of 16 items, all twelve runs), with ``strip_cycles_per_triangle`` 3 and
``clip_one_plane_cycles`` 59.

2. Unit benches
===============

Each unit bench ends with ``BENCH PASS`` or ``BENCH FAIL`` and was seen to fail
once on a deliberately wrong expectation or RTL copy. The unit benches of the
main line run in neither CI nor the sign-off; the two that ECO 2 changes run
in CI on the patched copy at seeds 1 to 5 (section 8.1).

.. table:: Unit benches

   ========================  ======================================  ==========================================
   Bench                     Command                                 Reference
   ========================  ======================================  ==========================================
   FMA lane                  ``tb/unit/fma/run.sh``                  model's ``fp32.fma``, 20,000 vectors
   Reciprocal                ``tb/unit/recip/run.sh``                model's ``recip.recip``, 20,000 vectors
   Register file, core       ``make -C tb/unit/exec``                bench's own exact FP32 reference
   Vertex stage and stores   ``make -C tb/unit/vertex run``          model's FP32 functions
   Assembler, order buffer   ``make -C tb/unit/assembler SEED=n``    model's cull, behavioural store and clip
   Clip engine               ``make -C tb/unit/clip run``            model's clip, real execution core
   AHB slave, crossings      ``make -C tb/unit/ahb SEED=n``          bench's own register model
   ========================  ======================================  ==========================================

The benches of the FMA lane, the reciprocal, the execution core, the vertex
stage and the clip engine are held equal to their locked copies with the
top-level bench. The benches of the AHB slave and the assembler describe the
function that doc/spec.rst, section 10, gives for releases 1.3 and 1.4, in
which ``ID`` reads 0x50430300 and cull mode 3 culls every triangle that
reaches the cull. The seed draws their random phases.

2.1 AHB slave and assembler benches
-----------------------------------

The AHB slave's register model applies ``CULL[1:0]`` as the cull mode, mode 3
included, and expects it in ``STATUS[10:9]``. The bench checks ``ID`` at reset
and after a write to it, commits mode 3 with each winding as a directed case,
and draws 60 random ``CULL`` values for the random commits and for the commits
that each reset interrupts. At the end it prints how many of those values held
mode 3 and how many mode 3 commits were applied and checked, and it fails when
no random value held mode 3.

The assembler's bench compares its own cull reference with the model's cull
test on 4,000 vectors in all four modes and both windings, and sends 1,000 of
them through the units in each mode, mode 3 with both windings. Its six random
phases take the modes 0 to 3 in turn from a random start, so every seed has at
least one random phase in mode 3, with clipped triangles and their fans. The
bench prints how many triangles reached the cull in mode 3 and fails when none
did. A phase now counts an accepted index beat as progress while it drains,
because nothing leaves in mode 3, and still fails as a stall after 4,000
cycles with no index beat taken and no beat sent.

Both benches were run at seeds 1 to 8 on the RTL of release 1.4 (rtl/,
unchanged since commit 504f96a), and every run ended ``BENCH PASS``. The mode 3
draws of these runs are given below.

.. table:: Unit bench runs at seeds 1 to 8

   ===============  =================  =========================================================
   Bench            Checks passed      Mode 3 drawn
   ===============  =================  =========================================================
   AHB slave        1,367 to 1,371     14 to 19 of 60 random ``CULL`` values; 15 to 21 commits
                                       of mode 3 applied and checked, 3 of them directed
   Assembler        33 of 33           1 or 2 of 6 random phases; 499 to 1,186 triangles at the
                                       cull in mode 3, of which 241 to 725 fan triangles
   ===============  =================  =========================================================

Each changed check was seen to fail on a bad input, at seed 1. Built against
the RTL of release 1.2 (commit 3935a2b), which reads revision 2 and applies
mode 3 as mode 0, the AHB slave's bench failed 31 checks, among them::

   FAIL 189000  reset value: 0x02c reads 0x50430200, expected 0x50430300
   FAIL 829000  cull mode 3, front_cw 0: core registers and active configuration
   FAIL 901000  cull mode 3, front_cw 0: STATUS[10:9] reads 0, expected 3

and the assembler's bench failed 6 of 35 (``model_vectors_cull_all_ccw``,
``model_vectors_cull_all_cw`` and their counts, ``583 out, model says 0``, and
both random phases in mode 3, with ``unexpected beat`` lines). With vectors
written from release 1.2's model, ``cull_reference_vs_model`` failed with
4,566 mismatches. In copies of the benches whose random draws leave out
mode 3, the AHB slave's bench failed ``random commits drew cull mode 3`` and
the assembler's bench failed ``random_mix_meets_mode_3``. With ``tri_valid``
tied low in a copy of the order buffer, every phase of the assembler's bench
failed as a stall.

2.2 Revision 4 in the ECO 2 copy
--------------------------------

``eco/unit_benches.patch`` makes both benches describe revision 4 in the copy
that ``make eco-src`` builds in build/eco/src. They are run from the copy
(``make -C build/eco/src/tb/unit/ahb SEED=n`` and
``make -C build/eco/src/tb/unit/assembler SEED=n``), so that they read its RTL
and model.

In the AHB slave's bench ``ID`` reads 0x50430400, ``CULL[3:0]`` is read-write
with reset 0, and the register model carries ``CULL[3]`` into the active
configuration. A directed case follows the bit through the shadow register,
the held copy, the core capture and the active bit, with the core busy until
the capture has been checked. It also checks that ``STATUS`` reads the same
with the bit set and clear, that ``hresetn`` alone clears the shadow bit and
keeps the active one, and that the core reset clears the active bit. The
random ``CULL`` values run from 0 to 15.

The assembler's vectors hold the patched model's outcome for all 16 settings
of ``CULL[3]``, mode and winding, and 1,000 of them pass through the units
with the bit set in each of the four modes. A directed phase sends slivers
between two rows of pixel centres and commits between them, with the bit
changed or left as it was. The random phases add triangles between two
columns of pixel centres, and the bit changes every second phase. The bench
prints how many triangles covered no pixel centre and passed the other tests
with the bit clear and with it set, and fails when either count is zero.

The patched benches were run at seeds 1 to 8 in a new copy made by the
commands of ``make eco-src``, and at seeds 1 to 6 from build/eco/src with the
commands above. Every run ended ``BENCH PASS`` (AHB slave 1,439 to 1,443
checks, assembler 40 of 40), with the same results at the same seed. Mode 3
was drawn in 8 to 17 of the AHB slave's 60 random ``CULL`` values, and
``CULL[3]`` in 27 to 36. In its random phases the assembler met 5 to 40
triangles that cover no pixel centre with the bit clear, and 14 to 65 with it
set.

Built against the RTL of release 1.4, both patched benches stop at
compilation (``Member 'keep_uncovered' not found in structure``).
With only that member added to the package, the AHB slave's bench failed 41
checks, among them::

   FAIL 189000  reset value: 0x02c reads 0x50430300, expected 0x50430400
   FAIL 294000  read/write CULL field: 0x01c reads 0x00000005, expected 0x0000000d
   FAIL 1664000  CULL[3] commit: held copy

and the assembler's bench failed 25 of 43. Its first failure was the run of
the vectors with the bit set in mode 1 (``model_vectors_keep_cull_back_cw``,
``289 out, model says 397``), and every later phase then failed too, on beats
that the failed phases had left expected. In a copy of the bench without the
runs of the vectors, the first failure was the phase of commits that change
the bit (``keep_changed_by_commit``, and ``keep_commit_outcomes`` with
``8 out, want 13``).

A first run builds the bench with the simulator, in 45 to 55 seconds for the
AHB slave and 60 to 65 seconds for the assembler with its vectors. A run at
a further seed reuses the build and takes under a second. The AHB slave's
Makefile creates its build folder, which a new checkout or copy lacks.

3. Mutants and coverage
=======================

The figures of this section come from the sign-off runs named in the README.
Surviving mutants are answered with a better test. The survivor below could
not be seen at the ports, by the reasoning given; it is not proved.

.. table:: Surviving mutants

   =====================================================  =========================================================
   Mutant                                                 Reason it is not seen
   =====================================================  =========================================================
   ``pc_clip_slot.sv``, ``hit_code[k] != CODE_DIFF``      The only extra result it checks for finiteness is
   stuck at 1                                             s = dA' - dB'. Scaling brings both distances below 2 in
                                                          magnitude (an infinite one to 1), and no distance is
                                                          NaN because a primitive with a non-finite vertex or
                                                          clip result is discarded first, so s is always finite.
                                                          Reasoning only.
   =====================================================  =========================================================

The bench now checks that reasoning in every run with the assertion
``difference_finite`` (section 1), which holds s finite at every intersection.
It does not catch the mutant, which only adds s to the finiteness check, but
it fails any run in which s is not finite.

Run 10 also left a bit of the far-plane comparison in ``pc_clip_outcodes``
alive (``key_z[26]`` stuck at 0 in the equality of the upper key halves). The
``review`` run gained vertices just beyond the far plane whose z and w share
their upper key bits, and a copy of the RTL with that bit forced to 0 fails it.

Lines and branches that the benches do not reach are listed with their reason
below.

.. table:: Unreached lines and branches

   =============================================  ==============================================================
   Place                                          Reason
   =============================================  ==============================================================
   assembler, ``decide_pending[0]`` arms          The first read is always the lowest slot that needs one.
   assembler and cull, stage-hold arms            With two triangle buffers at most two triangles are in the
                                                  cull and writer.
   clip engine, request with no planes            The assembler never sends one.
   clip engine, more than two sign changes        A convex polygon gives two; no rounding case was found that
   against one plane, more than 16 list entries   gives more.
   clip engine, distance bundle waiting           It reads only registers 6 and 7, and the clip engine has
                                                  issue priority.
   clip engine, end state waiting for the cull    Needs an empty primitive to end in the one cycle of three in
                                                  which both cull buffers are taken; not reached.
   ``pc_snap``, negative overflow arm             With exponent 141 or less the magnitude cannot exceed 2^23.
   =============================================  ==============================================================

4. Own checks
=============

The checks that the sign-off command does not make are short scripts under
scripts/. Each fails on a missing or unreadable input, and each was seen to
fail on a bad input made by ``tests/own_checks/make_bad_inputs.py``, or, for
``check_floorplan.py`` and ``hold_buffers.py``, by ``tests/test_check_floorplan.py``
and ``tests/test_hold_buffers.py``. The floorplan check fails on a chain of the
placed layout stitched again by place alone, and it failed on the chains of
release 1.1.

.. table:: Own checks

   ============================  ================================================================
   Script                        Check
   ============================  ================================================================
   ``check_floorplan.py``        Outline, starting utilization, keep-outs, pin map, SRAM row and
                                 orientation, scan chains and their order by clock branch
                                 (section 8.2 of the specification), spare flops on no chain,
                                 routing layers (CI)
   ``scan_shift.py``             A pattern pushed through every chain of a netlist with
                                 ``scan_en`` high arrives intact at ``scan_out``, and no spare
                                 flop is on a chain
   ``xcheck.py``                 No control output is unknown after both resets, four-state
   ``vt_share.py``               SLVT share of the cells at most 28%, counted without the spare
                                 cells and printed with them
   ``utilization.py``            Die aspect 1.5 and utilization, with and without the spare cells
   ``clock_tree.tcl``            Core clock insertion delay at most 350 ps and skew at most
                                 80 ps at SS over every register and SRAM clock pin
   ``spare_report.py``           Each spare cluster's place, cells and ties, and the distance from
                                 every standard cell to the nearest spare of each kind (worst and
                                 95th percentile). Fails on a spare that moved, lost a tie, was
                                 resized or drives a load, on a flop not on an ungated clock, on a
                                 worst wire that costs more than half the setup floor (27.05 ps,
                                 section 8.3 of the specification), and on a layout without
                                 spares (``make spare-report``, after every stage from the spare
                                 stage on)
   ``hold_buffers.py``           Hold buffers of a finished layout by the stage that added them
                                 and the endpoint that they serve, with cell area and power
                                 (``make hold-buffers``, a measurement, not run by ``make
                                 signoff``)
   ============================  ================================================================

The spare report and the spare cells' part of the other checks have their bad
inputs in ``tests/test_spare_report.py``, ``tests/test_spare_counts.py``,
``tests/test_check_floorplan.py`` and ``tests/test_equiv_spares.py``. The
first, second and fourth (``make spare-tests``) passed 22 tests, and the
floorplan check's tests passed 12, on commit 1ff01b4. The spare report on the
final DEF of release 1.2, which has no spares, ended with ``FAIL no spare
cells: no component is named spare_*``.

There is one level, so flat timing across a hierarchy does not apply.

5. Sign-off notes
=================

Each check of the sign-off command may add a note on what it left out or
estimated. The notes of run 20, ``signoff run --record`` on the build of
commit 011aa6e, are listed below with what each means for this block.

.. table:: Notes of the sign-off report, run 20

   ============  ====================================================  ==========================================================
   Check         Note                                                  Meaning for this block
   ============  ====================================================  ==========================================================
   structure     Unread inputs that are listed: 1                      ``htrans[0]``, listed with its reason in the configuration.
                                                                       An AHB-Lite slave tells IDLE and BUSY apart by
                                                                       ``htrans[1]`` alone.
   coverage      31 points in constant functions, or in code that      Package functions evaluated at elaboration and the arms that
                 constants switch off, are not counted                 the parameters switch off (the lane-count stop among them)
                                                                       are outside the line and branch figures.
   crossings     Mode shift only shifts scan chains, and was not       Crossings are searched in func mode only. Each chain stays
                 searched                                              on one clock (chains 0 to 6 on ``clk``, chain 7 on
                                                                       ``hclk``), so shift has no crossing of its own.
   crossings     An input that the SDC times against a clock is        Every port but ``rst_n`` has a budget against ``clk`` or
                 taken as synchronous unless a crossing names it       ``hclk``. The integrator must drive each from its own
                                                                       clock's registers, ``hresetn`` included.
   crossings     Structure only: Gray coding, pulse widths and the     The held configuration and snapshot words are checked for
                 data's stability are left to the bench                structure only. Their stability from request to
                                                                       acknowledge follows from the four-phase handshakes and is
                                                                       exercised by the bench's commit and snapshot runs, which
                                                                       compare every result with the model. No assertion holds
                                                                       the held words stable.
   equiv, rtl    Compared only with ``scan_en`` = 0, outputs           The scan path is not proved. The own check
                 ``scan_out[0]`` to ``scan_out[7]`` not compared       ``scan_shift.py`` shifts a pattern through all eight
                                                                       chains of the final netlist.
   rtl           Not a full proof: 27 of 43,446 compare points rest    The clip slots' ``held_inside`` and ``held_outside``
                 on 20,000 random cycles                               registers are matched by simulation only in this check.
                                                                       The project's equivalence job proves the placed netlist
                                                                       equal to the RTL with those registers included, with the
                                                                       clip engine's out-of-range reads left free.
   mutants       Survivor 11, ``hit_code[k] != CODE_DIFF`` stuck at 1  Listed in section 3, with the assertion that checks its
                                                                       reasoning.
   lvs, drc      Black boxes with no layout, taken as their LEF pins   The SRAMs have no layout in the kit. Their pins and
                                                                       metal obstructions are checked, their insides are not.
   lvs           No LVS deck: metal and vias traced to the cells'      LVS is a connectivity check. Each pin of each instance is
                 pins, no device extracted                             on the net that the database gives it.
   drc           The deck ran on 56 of the die's 280 windows           A fifth of the die was checked by the deck in this run. The
                                                                       router's own check of the filled layout covers the whole
                                                                       die and found no violation.
   drc           74,057 markers in 15 rules that stock blocks break    These rules are broken by the kit's own cells and are not
                 too, not judged                                       judged.
   electrical    Neither Liberty nor the SDC limits fanout             Fanout is not judged. The largest data fanout on the five
                                                                       worst setup paths of each clock group is 24.
   slack         Paths that touch the SRAMs are estimates              The SRAM views are typical only. Their paths carry a 10%
                                                                       derate in the SDC, and none is among the worst setup or
                                                                       hold paths.
   corners       One set of RC rules serves the slow and the fast      Hold at FF is judged with nominal wires, not minimum ones.
                 corner                                                The hold margin at FF (run 20: +10.5 ps beyond the 8 ps
                                                                       uncertainty) has to cover that.
   power         Activity from a run without cell delays, glitch       The 79.23 mW of run 20 leaves out glitches in the FMA
                 power left out                                        lanes and the reciprocal.
   power, ir     SRAM power is only what Liberty and the limit's       The SRAM power, 60.67 mW of the 79.23 mW, and the IR drop
                 ``macro_mw`` state, so power and IR drop are          are estimates. The limit's figure is added to each
                 estimates                                             SRAM view's own, so they are pessimistic.
   routing       Nets with a non-default rule held to the LEF's        The clock trunk's double spacing is not checked, only the
                 spacing, not to that rule's                           layer's own spacing.
   ir            Static, with ideal supplies over the 36 M9 pin        The drop is static and assumes that the top feeds every M9
                 shapes of each net                                    strap. No dynamic drop is computed.
   constrained   Timed by ``set_max_delay`` alone, with no port        ``rst_n`` is asynchronous and goes straight into its
                 budget: ``rst_n``                                     synchronizer, so the top must bound its delay to one
                                                                       period (1.176 ns).
   goals         The design's claimed 3.0 is not judged, the run       The claim in design.json is only recorded. The locked goal
                 gives 3                                               ``bench_strip_cycles_per_triangle`` (at most 3.0) is judged
                                                                       and passes.
   ============  ====================================================  ==========================================================

6. Release 1.3, ECO 1
=====================

Release 1.3 (commit f0a7e70) made cull mode 3 cull every triangle that
reaches the cull, show 3 in ``STATUS[10:9]`` and read 0x50430300 in ``ID``, as
an ECO on release 1.2's routed layout. At that commit the change is held as
three patches, ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``,
which ``make eco-src`` applies to a copy of the frozen sources in
build/eco/src. The copy has its own design file, ``eco/design.json``, and its
bench reads the case files of the copy. This section records how the change
was tested in release 1.3. From release 1.4 on the change is part of the
sources, and the patches, the copy and the ECO's make targets are kept by
release 1.3's commit alone.

6.1 Tests
---------

The patched bench added the ``cull_all`` run of section 1, the twelfth, and
the ``ID`` check beside every check of the counters. In the ECO's bench run the check that each commit is written
with triangles on their way read 44 of 74, 171 of 194 and 284 of 313.

Mode 3 changes one existing case. The last phase of ``ahb`` commits mode 3
with clockwise front faces and sends 12 visible triangles of both windings,
which are now culled, so ``STATUS[11:3]`` reads 0x1D2 instead of 0x112. Its
beat and phase files were generated again, and every other case file is
unchanged. The model's own tests (137) passed on the copy, and 12 of them
failed on release 1.2's model.

Built against release 1.2's RTL, the patched bench failed ``cull_all`` with
these first lines::

   ERROR at 530.370 ns: register 0x02c reads 50430200, expected 50430300 under mask ffffffff
   ERROR at 1837.500 ns: beat 201
         got      16603f32c338000000003f2341243f28afd00146ebf88000
         expected 6a7900000000000000003ec11c1a3f2e277a0050d603cc4d

The second line is a fan triangle of the first clipped triangle after the
first mode 3 commit, which release 1.2 sends as in mode 0. With only the new
``ID`` applied to release 1.2, the run still failed at the same beat. The
``ahb`` run on release 1.2 failed on the status word (phase 5 commit:
``STATUS[11:3]`` reads 112, expected 1d2).

6.2 Mutants and coverage
------------------------

The figures below came from ``signoff run signoff/pevensey_clip_eco1.toml
--only coverage,mutants`` on the patched copy, with the ECO's configuration
that release 1.3's commit keeps.

.. table:: Coverage and mutants of ECO 1

   ==================  =========================  =========================
   Figure              Release 1.2                ECO 1
   ==================  =========================  =========================
   Lines               99.16% (2,366 of 2,386)    99.16% (2,368 of 2,388)
   Branches            97.94% (996 of 1,017)      97.94% (996 of 1,017)
   Mutants, all        96.7% (29 of 30)           96.7% (29 of 30)
   Mutants, control    100% (20 of 20)            100% (20 of 20)
   ==================  =========================  =========================

The draw was that of release 1.2, and no mutant fell on a line that the ECO
changed, so the mutants did not test the ECO. That the bench sees the change
rests on the runs against release 1.2's RTL above. The only survivor was the
one of section 3.

In release 1.3 the unit benches under tb/unit, which then expected release
1.2's ``ID`` and mode 3 applied as mode 0, ran on the frozen RTL only.
The power-up run from random starts (``make powerup-random``) read the base
design file and was not run on the copy.

6.3 Netlists
------------

.. table:: Checks of ECO 1 and the netlists they ran on

   ================================  ============================================================
   Check                             Netlist and result
   ================================  ============================================================
   Sign-off ``bench``, ``gatesim``   Patched RTL; the patched copy's synthesized netlist and the
                                     ECO's final netlist, all runs passed
   Sign-off ``equiv`` and ``rtl``    The ECO's final netlist against the patched copy's netlist
                                     and RTL
   ``make eco-equiv``                The ECO's final netlist against the patched RTL, proved
                                     equivalent
   ``make eco-equiv-base``           Release 1.2's final netlist against the patched RTL, which
                                     must not pass
   ``scan_shift.py``, ``xcheck.py``  The ECO's final netlist (``make eco-own-checks``)
   ``check_floorplan.py``            The ECO's final DEF
   ``make eco-slacks``               Both final layouts, every endpoint in functional mode
   ================================  ============================================================

``eco/expect_difference.py`` passed only on an equivalence report that is
not a proof, and was seen to fail on the ECO's own report, which is one. In run 24
the job on release 1.2's netlist found the difference at ``hrdata[8]``
(NOT-EQUIVALENT); at four threads, in runs 22 and 23, it stopped at
INCONCLUSIVE.
``eco/compare_slacks.py`` failed on an unread line, on endpoint lists that
differed, and on any endpoint away from the patch that lost more than 2 ps,
and it failed so on the ECO's layout (runs/r13_eco1.rst, section 3). The
floorplan and scan-order check reads a routed DEF as well as a placed one
since release 1.3, and passed on release 1.2's final DEF and the ECO's.

7. Release 1.4
==============

Release 1.4 lays out the sources, which hold release 1.3's change, in a new
layout with the spare cells of doc/spec.rst, section 8.3. Every check that
runs the bench runs the twelve runs of section 1. The synthesized netlist is
build/synth/pevensey_clip.v, the placed netlist and DEF are those of detailed
placement, and the final netlist is that of the final DEF
(build/flow/final.def). The placed and final netlists hold the spare cells.
Each check runs on the netlist or layout given below.

.. table:: Checks of release 1.4 and the netlists they run on

   ======================================  ============================================================
   Check                                   Netlist or layout
   ======================================  ============================================================
   Sign-off ``bench``, ``coverage`` and    RTL of design.json
   ``mutants``
   ``make powerup-random``                 RTL, ``powerup`` from 16 random starts (CI)
   Unit benches (section 2)                RTL, outside CI and the sign-off
   Sign-off ``gatesim``                    Synthesized netlist and final netlist
   Sign-off ``equiv``                      Final netlist against the synthesized netlist
   Sign-off ``rtl``                        Final netlist against the RTL
   Sign-off ``structure`` and              Final netlist
   ``crossings``
   Sign-off layout, timing, power and      Final DEF and GDS, with parasitics extracted by the command
   deck checks
   Equivalence job (``make equiv``)        Placed netlist against the RTL, with the spare cells removed
                                           from its copy by their prefix (CI)
   ``signoff run --early``                 Placed DEF (CI)
   ``check_floorplan.py``                  Placed DEF (CI)
   ``spare_report.py``                     DEF of every stage from the spare stage on
   ``scan_shift.py``                       Final netlist (``make signoff``)
   ``xcheck.py``                           RTL and final netlist (``make signoff``)
   ``vt_share.py``, ``utilization.py``     Final netlist and final DEF (``make signoff``)
   ``clock_tree.tcl``                      Final database (``make signoff``)
   ======================================  ============================================================

The equivalence job fails when the number of instances that it removes by
the prefix differs from the spare report's count, and a spare flop left in
its copy fails the job as a register that synthesis did not keep. The
sign-off command has no entry for the spare cells and reads them in the final
netlist like any other cell. Their gates have tied inputs and open outputs,
and their flops hold D, SI and SE low, so they drive no output or register
that ``gatesim``, ``equiv`` or ``rtl`` compares. The sign-off run of release
1.4 (run 26) ended ``SIGNOFF PASS pevensey_clip: 28 passed``, with
``gatesim`` (24 of 24 items), ``equiv`` (6 of 6), ``rtl`` (7 of 7, of which 28
of 43,446 compare points rest on random cycles, as in release 1.2) and
``structure`` (7 of 7) passed on the final netlist with its 1,548 spare
cells.


8. Release 1.5, ECO 2
=====================

Release 1.5 is release 1.4's layout with ECO 2 (doc/spec.rst, section 8.4).
As in release 1.3, the main line keeps release 1.4's sources, and the change
stands as patches in eco/ that ``make eco-src`` applies to a copy under
build/eco/src: the RTL (``eco/rtl.patch``), the model, the bench and its cases
(``eco/bench.patch``), the two unit benches (``eco/unit_benches.patch``) and
the copy's design file (``eco/design.json``). ``signoff lock`` compares the
main line's locked files, which the patches do not touch.

8.1 Tests
---------

The patched bench has the run ``keep_uncovered``. It first runs the phases of
``cull_all`` and then those of ``CULL[3]``: triangles that cover no pixel
centre with the bit clear and set in each cull mode, a commit that changes the
bit between triangles, the reset value, the read-back of ``CULL`` and ``ID``.
The copy's design file lists it in place of ``cull_all``, because the
sign-off runs at most twelve bench runs, and so ``keep_uncovered`` carries the
``cull_all`` phases with it. The other eleven runs are those of release 1.4.

Built against release 1.4's RTL with the copy's bench (a design file that
names rtl/ in place of the copy's RTL), ``keep_uncovered`` failed with 30
errors, the first of them::

   ERROR at 82.870 ns: register 0x02c reads 50430300, expected 50430400 under mask ffffffff
   ERROR at 97.870 ns: register 0x01c reads 00000000, expected 00000008 under mask ffffffff

and its first wrong beat at 9,420 ns, a triangle that covers no pixel centre
and that the bit keeps. On the copy, the sign-off's ``bench`` check passed
all twelve runs (run 30), and ``gatesim`` ran them on the patched synthesis
and on the ECO's final netlist. ``make eco-model-test`` runs the model's tests
on the patched model, and ``make eco-unit-benches`` runs both changed unit
benches of section 2.2 at seeds 1 to 5; CI runs both, and both passed on this
build.

8.2 Netlists
------------

.. table:: Checks of ECO 2 and the netlists they ran on (run 30's build)

   ======================================  ============================================================
   Check                                   Netlist or layout, and result
   ======================================  ============================================================
   Sign-off ``bench``, ``coverage``,       RTL of the copy (``eco/design.json``)
   ``mutants``
   Sign-off ``gatesim``                    The patched synthesis and the ECO's final netlist
   Sign-off ``equiv``                      The ECO's final netlist against the patched synthesis
   Sign-off ``rtl``                        The ECO's final netlist against the patched RTL
   Sign-off ``frozen``                     The ECO's final DEF against release 1.4's final DEF
   ``make eco-equiv``                      The ECO's final netlist against the patched RTL, with the
                                           used spare flops named after their registers: EQUIVALENT
   ``make eco-equiv-base``                 Release 1.4's final netlist against the patched RTL:
                                           NOT-EQUIVALENT at ``hrdata[10]``, as it must be
   ``make eco-spare-report``               The ECO's final DEF with the used list: passed, 20 used
   ``scan_shift.py``, ``xcheck.py``,       The ECO's final netlist and DEF (``make eco-own-checks``)
   ``vt_share.py``, ``utilization.py``,
   ``check_floorplan.py``
   ``clock_tree.tcl``                      The ECO's final database
   ``hold_buffers.py``                     Release 1.4's stages with the ECO's final DEF
   ``make eco-views-check``                The ECO's views, read back; LEF equal to release 1.4's
   ``make eco-slacks``                     Both final layouts, every endpoint in functional mode
   ``make eco-bench``, ``eco-model-test``  RTL and model of the copy (CI)
   and ``eco-unit-benches``
   ======================================  ============================================================

``make eco-own-checks`` passed on run 30's layout: the scan shift through
all eight chains (the four used spare flops on none), the four-state
simulation of the RTL and the ECO's netlist, the SLVT share (4.0%),
utilization (61.8%), the clock tree (289.7 ps, 42.1 ps), the floorplan and
scan-order check, the hold buffers (1,990, release 1.4's), the spare report
with the used list, ``make eco-equiv`` (EQUIVALENT) and ``make
eco-equiv-base`` (NOT-EQUIVALENT at ``hrdata[10]``, in the second cycle). In the job on
the ECO's netlist, the four used spare flops took the names of their
registers, four tie cells that still hold other pins of used spares stayed,
and the remaining 1,524 spare instances were removed by prefix with the
count checked; on release 1.4's netlist all 1,548 were removed and the four
registers of the assignment are absent.

8.3 Checks of the ECO's own tools
---------------------------------

Each check that the ECO added was seen to fail on a bad input.

- ``eco/spare_patch.py`` run with release 1.4's synthesis in place of the
  patched one stopped with ``u_ahb.cull[3]$_SDFFE_PP0P_ is not in the
  patched synthesis``, and ``make eco-patch`` fails when the generated
  assignment differs from the committed one, as it did after the buffer of
  run 29 and the register names of run 30 until the file was written again.
- The equivalence job, given the assignment with the held copy's register
  named ``held_cull[3]$_DFF_P_`` (the name before run 30), stopped before the
  proof: ``the register u_ahb.u_commit_send.held_cull[3]$_DFF_P_ of
  spare_71_flop is not a register of the synthesis run``.
  tests/test_equiv_spares.py covers a wrong name, a register already carried
  by a flop, a spare missing from the netlist, a flop row without a register,
  a count that disagrees, and ``--base`` on a netlist that is not the one
  before the ECO.
- ``eco/expect_difference.py`` fails on EQUIVALENT, on INCONCLUSIVE and on a
  NOT-EQUIVALENT report that names no point (tests/test_equiv_spares.py).
- The spare report with a used list fails on a used spare missing from the
  list, on a listed spare left tied, on a listed spare that is a tie cell or
  no spare of the layout, and on a row whose cell differs from the layout's
  (tests/test_spare_report.py).
- ``eco/compare_slacks.py`` lists the losses; it fails on an unread line (seen
  with a line of text in place of the slacks before the ECO), on a slack it
  cannot read, on endpoint lists that differ and on a rerouted net missing
  from the netlist.
- ``eco/splice_def.py check`` compares every net of the ECO's DEF that is
  not rerouted with release 1.4's text, and the stage fails on any
  difference. With one M5 wire of ``_00001_`` moved by 0.054 um in a copy of
  release 1.4's DEF, it failed: ``the held net _00001_ differs from the base;
  1 nets rerouted that were to be held``.

With a fourth bit behind each clock gate in the RTL patch (runs 28 and 29),
the equivalence job ended INCONCLUSIVE in five runs of 6 to 16 minutes, with
two compare points of the held copy and the core capture undecided, under
the job's own options and with the checker's options that read clock gates
as enables, skip the first cycle or start after the resets. Those runs are
not a proof either way. The RTL patch of run 30 writes the two registers with
the gates' enables, and the job then proved the ECO's final netlist
EQUIVALENT in 31 seconds at four threads.

9. Release 1.6, ECO 3
=====================

Release 1.6 is release 1.5's layout with ECO 3 (doc/spec.rst, section 8.5).
Its patches in eco/eco3/ apply on top of ECO 2's copy: the RTL
(``eco/eco3/rtl.patch``), the bench (``eco/eco3/bench.patch``) and the
copy's design file (``eco/eco3/design.json``). ``make eco3-src`` builds the
copy under build/eco3/src. The main line's locked files are untouched, and
``signoff lock`` passes.

9.1 Tests
---------

The patched bench adds a reset sweep to the ``reset_core`` run, ahead of its
phases, so the copy still has twelve runs. The sweep asserts ``rst_n`` five
times with both input ports idle and open, and offers one vertex from 0 to 4
edges after the first edge that samples ``rst_n`` low, so that one offer
lands on the first edge at which the synchronized reset is high. On every
edge from the fall of ``rst_n`` until two edges after it rises at which
``idx_ready`` is low, the bench fails if ``vtx_ready`` is high or a vertex is
accepted. It also fails if ``idx_ready`` never falls during a pulse, if no
offer meets the first edge with ``idx_ready`` low, or if the ports have not
reopened 200 cycles after a pulse. A vertex taken before the reset reaches
the core is discarded with the rest of the work in flight, as in the bench's
other core resets, and an offer still open is withdrawn before ``rst_n``
rises.

On release 1.5's copy the run failed in both simulators with four errors, the
first two of them::

   ERROR at 72.324 ns: rst_n sweep: vtx_ready high on edge 3 of the reset with idx_ready low, offered from edge 1
   ERROR at 142.884 ns: rst_n sweep: vertex accepted on edge 3 of the reset with idx_ready low, offered from edge 3

On ECO 3's copy all twelve runs passed in the simulator and in Verilator, and
the sign-off's ``bench`` check passed them (runs 32 and 33). The sweep checks
the rule in ``reset_core`` alone. The mid-traffic core resets of the other
runs keep the bench's earlier check, which looks at the readies from the
sixth cycle of a reset on.

9.2 Netlists
------------

.. table:: Checks of ECO 3 and the netlists they ran on (run 33's build)

   ======================================  ============================================================
   Check                                   Netlist or layout, and result
   ======================================  ============================================================
   Sign-off ``bench``, ``coverage``,       RTL of ECO 3's copy (``eco/eco3/design.json``)
   ``mutants``
   Sign-off ``gatesim``                    ECO 3's synthesis and its final netlist
   Sign-off ``equiv``, ``rtl``             ECO 3's final netlist against its synthesis and its RTL
   Sign-off ``frozen``                     ECO 3's final DEF against release 1.5's final DEF
   ``make eco3-equiv``                     ECO 3's final netlist against ECO 3's RTL, with both ECOs'
                                           spare flops and the ready register named as the RTL names
                                           them: EQUIVALENT
   ``make eco3-equiv-base``                Release 1.5's final netlist against ECO 3's RTL:
                                           NOT-EQUIVALENT at ``vtx_ready``, as it must be
   ``make eco3-spare-report``              ECO 3's final DEF with both ECOs' used spares: passed, 21
                                           used
   ``make eco3-own-checks``                Scan shift, four-state simulation, SLVT share, utilization,
                                           clock tree, floorplan, hold buffers, and the three checks
                                           above, on ECO 3's layout
   ``make eco3-views-check``               ECO 3's views, read back; LEF equal to release 1.4's
   ``make eco3-slacks``                    Release 1.5's and ECO 3's final layouts, every endpoint in
                                           functional mode
   ``make eco3-bench``                     RTL of ECO 3's copy (CI)
   ======================================  ============================================================

9.3 Checks of the ECO's own tools
---------------------------------

- ``eco/eco3/ready_patch.py`` run with release 1.5's synthesis in place of
  ECO 3's stopped with ``1 endpoints of the patched synthesis are not in the
  layout, such as ('u_vertex.vtx_ready$_DFF_P_', 'D')``. After mapping, it
  simulates the patched layout netlist against ECO 3's synthesis at every
  endpoint and stops on any difference, as ECO 2's mapper does, and ``make
  eco3-patch`` fails when the generated assignment or renames differ from the
  committed files.
- The equivalence job's list of renamed registers stops the job on a missing
  header, an empty list, an instance that is no flip-flop of the netlist and
  a register that the synthesis run does not keep, and the renamed copy still
  meets the check that the netlist's flip-flops are the synthesis run's
  (tests/test_equiv_spares.py).
