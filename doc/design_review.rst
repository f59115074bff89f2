.. ===========================================================================
..  design_review.rst
..  Faults found in the plan and their fixes
.. ===========================================================================

=============================
pevensey-clip design review
=============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. The plan of release 1.4, a new
layout with spare cells, was reviewed before its work began, against the
requirements, the flow scripts and the sign-off command's help (R21 to R25).
The plan of release 1.5, a change in the metal layers alone on release 1.4's
spare cells, was reviewed in the same way before its work began, against the
requirements, the RTL, the constraints, the equivalence job, the spare stage,
release 1.3's ECO and the sign-off command's help (R26 to R30). Each fault
below was shown with a concrete case. The table gives the case, its
severity, the fix now in the specification, and the bench run (``+test=NAME``
in tb/tb_pevensey_clip.sv), flow run or check that covers it.

.. table:: Review findings

   ====  ===============================================  ========  ==============================================  ====================================
   ID    Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ====================================
   R1    A, B, C to slots 0 to 2, beat (0,1,2); D, E, F   high      A held vertex is reused only if no vertex for   ``ordering``
         overwrite the slots; a second beat (0,1,2)                 its slot was accepted after the previous beat
         reuses A, B, C                                             and at or before this one
   R2    A clipped triangle reserves its entries ahead    high      Every triangle is given its entries at the      ``random``
         of an earlier triangle still in the cull                   clip decision, in input order
   R3    A clipped triangle whose fan is wholly culled    high      Completion record per triangle (done, count),   ``review``
         never ends; a culled last fan triangle leaves              and the reader sets the last-triangle bit
         no last bit
   R4    The order buffer fills behind a long clip and    high      Entries are given at the clip decision, which   ``review``
         the fan waits behind a triangle waiting for                waits for them; fan triangles have priority
         space                                                      at the cull input
   R5    4096-wide viewport at g = 4 puts the guard       medium    Per-axis guard exponent derived on a commit     ``review``
         band beyond the 16.8 range                                 (spec 5.7)
   R6    A dropped vertex leaves the next beat waiting    high      A dropped vertex retires in order without a     ``errors``
         for a write that never comes                               store access
   R7    A vertex at (0,0,0,0) sends NaN to setup         high      w-zero and divide flags; such a vertex inside   ``errors``
                                                                    near and far discards its triangle
   R8    Intersection products overflow at 2e19 and       high      Distances scaled by one power of two before     ``review``
         flush at 1e-20                                             the products, in RTL and model (spec 5.9)
   R9    A reset of one side breaks a handshake in        high      Held data never reset; a new request only       ``reset_core``,
         flight                                                     after the synchronized acknowledge reads 0;     ``reset_fabric``
                                                                    the receiver repeats an interrupted capture
   R10   The first AHB transfer after ``hresetn`` is      high      ``hresetn`` is the slave's synchronous reset,   ``reset_fabric``
         lost behind a synchronizer                                 used directly
   R11   A two-entry index buffer holds the strip to 4    high      Index queue of sixteen beats with their         ``workload``
         to 6 cycles a triangle                                     vertex counts                                   (strip figure)
   R12   The clip latency ledger left out the             medium    The figure counts from the beat with its        ``clip_latency``
         triangle's own vertices                                    vertices already retired                        (clip figure)
   R13   A lane count chosen by cell count breaks the     medium    Register file of 3L+1 read and L+2 write        first synthesis,
         throughput and port count                                  ports; limits restated if L moves               runs/
   R14   The kit's SRAM models are single-ported and OR   medium    The wrappers use the project's own two-port     ``ordering``, ``errors``
         new data into old                                          model, old data on a same-address access        on RTL and netlists
   R15   A request that no reset clears powers up high    high      Request and acknowledge are cleared by their    ``reset_core``,
         with random held data, and the core applies a              own reset; a sender reset during a transfer     ``reset_fabric``
         random configuration after reset                           applies it whole or not at all
   R16   Two triangles share a clipped edge in opposite   high      The inside vertex always comes first, and a     ``review``
         vertex orders, or one of them takes a second               new vertex keeps the screen values computed
         pass, and the cut point rounds differently in              when it was made (spec 5.9)
         each, which leaves a crack
   R17   A request flop powers up high with random held   high      Already handled by R15; both resets overlap at  ``powerup``, and
         data, so the core loads a random configuration             power-up (spec 3.2)                             ``make powerup-random``
         and the first commit gets an ERROR                                                                         from random states
   R18   A point at infinity (w = 0) outside the guard    high      A flagged vertex discards its triangle only     ``errors``
         band discards a visible triangle                           when it is inside all six clip planes;
                                                                    otherwise clipping removes it (spec 6.4)
   R19   A near-plane triangle whose far vertex has       high      The engine skips a plane that no polygon        ``clip_latency``
         w < 0 is outside all four guard-band planes                vertex lies outside, comparing each new         (clip figure)
         too, and five passes take about 159 cycles                 vertex when it is made (spec 6.5)
         against 64
   R20   After a commit, stored vertices keep the old     high      An applied commit marks every slot unwritten    ``ordering``
         viewport while new clip points use the new one,            and drops the held strip vertices; vertices
         so one triangle mixes two viewports                        must be sent again (spec 6.2)
   R21   Taken into the sources as written, the bench     high      The bench reads tests/cases/, and the RTL,      ``make bench`` in CI on a clean
         reads its cases from the patched copy under                model, bench, cases and the design file's run   clone, with ``cull_all`` in
         build/, which a clean clone lacks, so every                list change in one commit                       design.json
         bench run stops without cases, and the design
         file lacks ``cull_all``
   R22   The spare flops are registers that synthesis     high      Spares carry one name prefix. The job removes   ``make equiv`` on the placed netlist
         did not keep, so the equivalence job fails on              them from its copy by that prefix and fails if  with spares;
         every placed netlist that holds spares                     the count removed differs from the spare        tests/test_equiv_spares.py with a
                                                                    report's                                        count that disagrees
   R23   Spares made at the floorplan become scan flops   high      Spares are made in a stage of their own after   ``make spare-report`` after every
         on a chain and break its length, the tie repair            the scan stitch and fixed at detailed           stage from the spare stage on; chain
         splits and moves their ties, and a dont_touch              placement; dont_touch on spare gates, ties and  lengths in ``make check-floorplan``
         flop stops the clock tree builder                          tie nets, not on the flop (spec 8.3)
   R24   A setup floor of +26.1 ps, which one 44 um wire  high      The floor at SS is release 1.2's +54.1 ps       Setup at SS in the sign-off run; the
         of release 1.3's ECO left, gives release 1.2's             (spec 10), and the spare pitch is derived from  spare report's distances against the
         margin away, and a change in metal alone can               half of it (spec 8.3)                           reach derived in spec 8.3
         repair no timing
   R25   ECO 1's scripts kept on the main line need its   medium    They leave the main line with ECO 1's patches,  None; the README says where they are
         patch, expect a difference that no longer                  and release 1.3's commit f0a7e70 keeps them
         exists and place cells in filler sites, which a
         change in metal alone may not do
   R26   The four used spare flops keep their layout      high      The copy gives each used spare flop its         ``make eco-equiv`` on the ECO's
         names, so the equivalence job stops before its             register's name from the spare assignment,      netlist; ``make eco-equiv-base`` on
         proof on the ECO's netlist and on release 1.4's            keeps the tie cells that still drive a used     release 1.4's, expecting
         alike, and removing every tie cell of a used               spare and removes the other spares by prefix    NOT-EQUIVALENT;
         cluster leaves their scan inputs undriven in               with the count checked; on release 1.4's        tests/test_equiv_spares.py with a
         its copy                                                   netlist the proof must end NOT-EQUIVALENT       wrong name in the assignment
                                                                    (spec 8.4)
   R27   A spare named in the functional SDC stops the    high      No SDC changes; the existing bounds on hclk to  The ECO's sign-off with
         floorplan stage, which reads it with strict                clk paths cover the new path, and the spare is  constraints/func.sdc unchanged;
         queries before the spares exist, and any change            named only in the ECO configuration's crossing  release 1.4's layout rebuilt byte
         to the SDC re-lays release 1.4, so the ECO no              list (spec 8.4)                                 for byte by ``make signoff``
         longer starts from the released layout
   R28   In shift mode the non-scan spares keep their D   medium    The spare's qualified crossing is for mode      The crossings check of
         paths, so the held bit reaches the core                    func, and mode shift has an entry of its own    signoff/pevensey_clip_eco2.toml in
         capture, whose select comes from a request                 with its reason                                 modes func and shift
         synchronizer that is then on a scan chain; one
         crossing entry for every mode fails
   R29   The router moves neighbors and clock trunks      medium    Only the changed nets are routed, with every    ``make eco-slacks`` (every endpoint
         beside release 1.4's worst FF hold, +13.9 ps in            other net held as special wiring, and the       of both layouts, losses over 2 ps
         the cull, 3.9 ps above the limit; in release               result is spliced in; nets rerouted at most     listed); the [frozen] figures of the
         1.3 untouched endpoints beside new wires lost              the nets whose pins change; every endpoint of   ECO's sign-off
         up to 2.6 ps of hold, and [frozen] compares the            both layouts compared
         clock tree's cells, places and sinks, not its
         wires
   R30   The spare report's reach counts used spares, so  medium    Reach is measured to free spares only, and the  ``make eco-spare-report`` (reach to
         after the ECO it claims reach that the layout              cells beyond the budget after the ECO are       free spares, cells beyond the budget
         no longer has; a corner cell near a used edge              listed, not hidden (spec 8.4)                   listed)
         cluster is about 28 to 30 um from the next free
         flop, past the 27.05 ps budget
   ====  ===============================================  ========  ==============================================  ====================================

2. Changes after review
=======================

R15 was found while the crossing was specified. The plan asked that no reset
clear a raised request, so that an ``hresetn`` during a commit still completes
it. That request would then power up in any state, and a random commit would
be applied after the first reset. The request is therefore cleared by its own
reset. A commit that ``hresetn`` interrupts is applied whole when the core has
already captured it, and is otherwise abandoned and reads as not in flight.
This changes what ``hresetn`` alone does to a commit in flight, as
doc/interface.rst section 5 states.

R16 to R20 come from a second review of the plan, which worked concrete cases
through it. R16 and R17 were already handled by the specification, R16 by its
intersection rule and R17 by R15, and their tests pass on the design as it
was. R18, R19 and R20 failed their new tests (``errors``, ``clip_latency`` and
``ordering``) before the changes in the table, and pass after them.

R21 to R25 come from the review of release 1.4's plan, in which the sources
take release 1.3's change and the whole flow lays them out again in the same
outline, with spare cells for later changes in the metal layers alone. Each
finding changed the plan before the work that it concerns. R21 set the order
of the change to the sources, so that the bench, its cases and the design
file's run list land together with the RTL and the model. R22 and R23 set how
the spare cells are made, named, tied and checked (spec 8.3), and R24 keeps
release 1.2's setup margin as the floor of release 1.4. R25 takes ECO 1's
patches and scripts off the main line, so no test covers them there.

R26 to R30 come from the review of release 1.5's plan, in which ECO 2 adds
``CULL[3]`` to release 1.4's routed layout on its spare cells, with no cell
added, removed, moved or resized (spec 8.4). Each finding changed the plan
before the work that it concerns. R26 sets how the equivalence job reads a
netlist whose spare flops carry registers, and asks for a proof that fails on
release 1.4's netlist as well as one that passes on the ECO's. R27 keeps the
constraints as they are, so that release 1.4's layout still rebuilds beside
the ECO. R28 gives the spare held bit a crossing entry for each mode. R29 sets
how the ECO stage routes and asks for a comparison of every endpoint, because
the held base does not compare wires. R30 makes the spare report measure
reach to free spares only after the ECO.
