.. ===========================================================================
..  interface.rst
..  Behaviour at the ports and registers
.. ===========================================================================

======================================
pevensey-clip interface specification
======================================

1. Transfers
============

The vertex, index and setup ports are valid/ready ports on ``clk``. A transfer
happens on a rising edge at which both ``valid`` and ``ready`` are high. The
sender holds ``valid`` and the data from the cycle in which it raises
``valid`` until the transfer. ``vtx_ready``, ``idx_ready`` and ``tri_valid``
come from flip-flops, and no ready depends on the same cycle's valid. The
block sustains one vertex every three cycles. Any n + 1 vertex transfers span
at least 3n - 1 cycles, so two transfers can be two cycles apart (the first
two at an idle port, for example). The block accepts at most one index beat
every cycle, and the setup port can carry a beat every cycle.

While the core reset is asserted, and for the cycles in which the core loads
its configuration after reset, ``vtx_ready``, ``idx_ready`` and ``tri_valid``
are low. ``STATUS[2]`` reads 0 once the block is ready. Outside those cycles
and with no commit waiting in the core, an idle block holds ``vtx_ready`` and
``idx_ready`` high.

2. Beat formats
===============

The vertex beat carries one clip-space vertex.

.. table:: ``vtx_data``

   ==========  ======================================================
   Bits        Field
   ==========  ======================================================
   [31:0]      x, FP32
   [63:32]     y, FP32
   [95:64]     z, FP32
   [127:96]    w, FP32
   [135:128]   slot; 128 or more is out of range
   ==========  ======================================================

The index beat names the three slots of a triangle in its winding order.

.. table:: ``idx_data``

   ==========  ======================================================
   Bits        Field
   ==========  ======================================================
   [7:0]       slot of vertex 0
   [15:8]      slot of vertex 1
   [23:16]     slot of vertex 2
   [31:24]     tag, returned with every triangle of the primitive
   ==========  ======================================================

Every triangle leaves as three beats, vertex 0 first.

.. table:: ``tri_data``, beat k of a triangle (k = 0, 1, 2)

   ==========  ===================================================================
   Bits        Field
   ==========  ===================================================================
   [23:0]      X, signed 16.8 fixed point, pixels
   [47:24]     Y, signed 16.8 fixed point, pixels
   [79:48]     Z, FP32
   [111:80]    1/w, FP32
   [143:112]   b1, FP32 weight of the source triangle's vertex 1
   [175:144]   b2, FP32 weight of the source triangle's vertex 2
   [182:176]   slot k of the source triangle
   [184:183]   k
   [185]       front facing, from the sign of this triangle's own snapped area
               (doc/spec.rst, section 5.6)
   [186]       clipped: the triangle is a fan triangle of a clipped primitive
   [187]       last triangle of its source primitive
   [191:188]   tag[3:0] on beat 0, tag[7:4] on beat 1, fan index on beat 2
   ==========  ===================================================================

For a triangle that was not clipped, vertex k is the source triangle's vertex
k, b1 and b2 are (0, 0), (1.0, 0) and (0, 1.0), the fan index is 0 and the
last bit is 1. The arithmetic behind every field is given in doc/spec.rst,
section 5, and the reference model computes it.

3. Output order and content
===========================

Triangles leave in the order of their index beats. A primitive gives no
triangle when it is discarded, rejected or culled, one triangle when it is
visible and not clipped, and up to seven fan triangles, in fan order, when it
is clipped. Fan triangles that the cull removes leave a gap in the fan index
sequence. The last-triangle bit is set on every beat of the last triangle that
leaves for a primitive.

.. table:: Outcome of an index beat, decided in this order

   ====  ==================================================  ===============  =========================
   Step  Condition                                           Outcome          Recorded
   ====  ==================================================  ===============  =========================
   1     a slot is 128 or more                               discarded        ``ERRORS[1]``
   2     a slot has not been written since the last reset    discarded        ``ERRORS[2]``
         or applied commit
   3     a vertex has a NaN or infinite coordinate           discarded
   4     a vertex with w = 0 or a non-finite divide result   discarded
         lies inside the near, far and guard-band planes
   5     all vertices outside one view-volume plane          rejected         ``CNT_CULLED``
   6     a vertex outside near, far or a guard-band plane    clipped          ``CNT_CLIPPED``
   7     zero area, culled facing, cull mode 3, or no pixel  culled           ``CNT_CULLED``
         center while ``CULL[3]`` is 0
   ====  ==================================================  ===============  =========================

Every index beat counts in ``CNT_TRI_IN``, every vertex in ``CNT_VERTEX``,
every triangle sent in ``CNT_TRI_OUT``, and every fan triangle that the cull
removes in ``CNT_CULLED``. A vertex whose slot is 128 or more is dropped and
sets ``ERRORS[0]``. A primitive whose clipping gives a non-finite result is
discarded whole, and none of its triangles leave.

A vertex with w = 0 or a non-finite divide result that lies outside the near,
far or a guard-band plane is removed by clipping, so the visible part of its
triangle still leaves. This is the case for a point at infinity, as an
extruded shadow volume makes. Where two clipped triangles share an edge, the
point at which a plane cuts that edge is bit-identical in both, whatever the
order of the vertices in their index beats.

4. Where requests meet
======================

.. table:: Requests that meet on one slot, entry or register

   ==============================================  ==========================================================
   Case                                            Outcome
   ==============================================  ==========================================================
   An index beat and a vertex for one of its       The beat uses the newest vertex for each slot accepted at
   slots                                           or before the beat's cycle. A vertex and a beat accepted
                                                   in the same cycle count as the vertex first.
   A vertex for a slot that an older beat still    The older beat uses the older vertex. The new vertex
   needs                                           waits for the store write, and later beats use it.
   Two vertices for one slot                       Beats accepted after the second use the second.
   A beat naming one slot twice                    Processed normally, so it is culled for zero area.
   A beat whose vertex has not retired yet         The beat waits; nothing is lost or reordered.
   A dropped vertex (slot 128 or more)             It still counts for the order of later beats, and
                                                   changes no slot.
   A full order buffer                             New triangles wait at the clip decision; fan triangles of
                                                   a clip in progress are never held up by it.
   A commit during traffic                         The core stops accepting vertices and beats, lets the
                                                   vertex stage, assembler and clip engine empty, applies the
                                                   configuration, marks every slot unwritten, and resumes.
                                                   Every triangle is processed wholly under one
                                                   configuration. Vertices must be sent again after a
                                                   commit, and a beat that names a slot not written since
                                                   then is discarded with ``ERRORS[2]``.
   A commit while one is in flight                 ERROR response, no effect.
   A shadow register write while a commit is in    Accepted; it changes only the shadow register.
   flight
   ==============================================  ==========================================================

The core takes the copy of a commit on the third or fourth ``clk`` edge after
the ``hclk`` edge that ends the ``COMMIT`` write. If the core is in reset or
loading a configuration at that time, it takes the copy by the later of that
edge and the second ``clk`` edge after the one on which ``vtx_ready`` and
``idx_ready`` rise at the end of the load. A vertex or beat can still be
accepted on the next ``clk`` edge, and none is accepted after that until the
commit is applied. Every vertex and beat accepted up to then is processed under
the old configuration.

5. Resets
=========

At power-up both resets must be asserted together, with both clocks running,
for at least eight ``hclk`` cycles. The block then starts with every register
at its reset value, no commit in flight and every slot unwritten, whatever
state its flip-flops and SRAMs powered up in. After that each reset can be
asserted alone, as the table below states.

.. table:: A reset of one domain alone

   ===============  ==========================================================================
   Reset            Outcome at the ports and registers
   ===============  ==========================================================================
   ``rst_n`` alone  All vertices, beats and triangles in flight are discarded, including those
                    accepted before the reset took effect, and beats already on the setup port
                    are withdrawn (``tri_valid`` falls). Slots read as unwritten. Counters,
                    error bits and the active configuration return to their defaults. The AHB
                    slave keeps answering. ``STATUS[0]`` reads 1 from at most three ``clk`` and
                    three ``hclk`` cycles after ``rst_n`` falls until ``rst_n`` rises, and 0
                    again from at most three ``clk`` and three ``hclk`` cycles after it rises.
                    A low pulse of at least one ``hclk`` period plus two ``clk`` periods shows
                    in ``STATUS[0]`` for at least one ``hclk`` cycle. A shorter pulse that a
                    ``clk`` edge samples still resets the core, but may not show in
                    ``STATUS[0]``. The other status fields and the counters keep their last
                    snapshot until the first snapshot after the reset (section 6). A commit
                    whose request was raised is applied after the core leaves reset. The first
                    vertex or beat offered after ``rst_n`` rises is accepted once the ready
                    rises and is processed normally.
   ``hresetn``      Shadow registers return to their reset values. A commit already captured
   alone            by the core is applied; one not yet captured is abandoned. Either way the
                    active configuration is the old or the new one, never a mix. The core keeps
                    running. An AHB transfer in the first cycle after ``hresetn`` rises is
                    accepted.
   ===============  ==========================================================================

6. Registers
============

The AHB-Lite slave decodes ``haddr[11:0]`` and inserts no wait states. An
access of a size other than 32 bits, to an unmapped address, or a commit while
one is in flight gets a two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high) and has no effect. Writes to read-only
registers are ignored with an OKAY response. The register map follows.

.. table:: Register map

   =======  ===============  ====  ============  ========================================================
   Offset   Name             Type  Reset         Contents
   =======  ===============  ====  ============  ========================================================
   0x000    ``VP_SX``        RW    0x3F800000    Viewport x scale, FP32
   0x004    ``VP_OX``        RW    0x00000000    Viewport x offset, FP32
   0x008    ``VP_SY``        RW    0x3F800000    Viewport y scale, FP32
   0x00C    ``VP_OY``        RW    0x00000000    Viewport y offset, FP32
   0x010    ``VP_SZ``        RW    0x3F800000    Depth scale, FP32
   0x014    ``VP_OZ``        RW    0x00000000    Depth offset, FP32
   0x018    ``GUARD``        RW    0x00000000    [1:0] guard-band exponent g minus 1
   0x01C    ``CULL``         RW    0x00000000    [1:0] cull mode (0 none, 1 back, 2 front, 3 all),
                                                 [2] front face is clockwise, [3] keep triangles
                                                 whose box holds no pixel center (revision 4)
   0x020    ``COMMIT``       RW    0x00000000    Write [0] = 1 to commit, [1] = 1 to clear the error
                                                 bits with it. Reads [0] as commit in flight.
   0x024    ``STATUS``       RO    0x00000000    [0] core in reset, [1] commit in flight, [2] commit
                                                 waiting in the core, [5:3] active guard exponent x,
                                                 [8:6] active guard exponent y, [10:9] active cull
                                                 mode, [11] active winding, [12] snapshot valid
   0x028    ``ERRORS``       RO    0x00000000    [0] vertex slot out of range, [1] index slot out of
                                                 range, [2] triangle used an unwritten slot
   0x02C    ``ID``           RO    0x50430400    [31:16] block identifier 0x5043, [15:8] revision,
                                                 [7:0] reads 0. Revision 3 reads 0x50430300.
   0x030    ``CNT_VERTEX``   RO    0             Vertices accepted
   0x034    ``CNT_TRI_IN``   RO    0             Index beats accepted
   0x038    ``CNT_CULLED``   RO    0             Triangles rejected or culled, fan triangles included
   0x03C    ``CNT_CLIPPED``  RO    0             Triangles sent to the clip engine
   0x040    ``CNT_TRI_OUT``  RO    0             Triangles sent to setup
   =======  ===============  ====  ============  ========================================================

Bits not listed read as 0 and are ignored on writes. Counters wrap at 2^32. A
write of 1 to ``COMMIT[0]`` copies ``VP_SX`` to ``CULL`` and ``COMMIT[1]`` into
the held copy and starts the commit. ``COMMIT[0]`` reads 1 from that write
until the core has taken the copy and the handshake has ended. ``STATUS[2]``
is 1 from the core taking the copy until the configuration is applied.

``STATUS[0]`` and ``STATUS[1]`` are live. ``STATUS[11:2]``, ``ERRORS`` and the
counters come from the last snapshot of the core. They read 0 until the first
snapshot after ``hresetn``, and ``STATUS[12]`` reads 1 from that snapshot on.
While the core runs it loads a new snapshot at most eight ``hclk`` and eight
``clk`` cycles after the previous one, and the AHB slave captures each at most
four ``hclk`` cycles after its load (doc/spec.rst, section 3.3). A value read
from the snapshot is then at most 12 ``hclk`` and 8 ``clk`` cycles older than
the read's address phase (39.4 ns at the rated clocks). ``CNT_VERTEX`` counts
a vertex one ``clk`` cycle after its transfer, and ``CNT_TRI_IN`` and
``CNT_TRI_OUT`` count a beat or a triangle's last beat two cycles after its
transfer. A read whose address phase comes at least 12 ``hclk`` and 10 ``clk``
cycles after such a transfer therefore counts it (41.8 ns at the rated
clocks). A core state that lasts less than eight ``hclk`` and eight ``clk``
cycles, such as a short wait of a commit in ``STATUS[2]``, may be in no
snapshot.

These bounds hold from the first snapshot after a core reset and from the
second after ``hresetn``, which comes at most eight ``hclk`` and eight ``clk``
cycles after the first. Before that a read can return older values, because
the core holds its snapshot request and the data behind it while ``hresetn``
is asserted. With the core running, the first snapshot after ``hresetn`` is
captured on the ninth ``hclk`` edge that samples ``hresetn`` high, and a read
whose address phase is on that edge or later returns it. After a core reset
the core loads its first snapshot on the sixteenth ``clk`` edge after its
synchronized reset ends, at most 19 ``clk`` cycles after ``rst_n`` rises. The
AHB slave captures it at most four ``hclk`` cycles later, or on the ninth
``hclk`` edge that samples ``hresetn`` high if that comes later.

A ``COMMIT`` write is judged in its address phase, so it gets an ERROR
whatever its data when a commit is in flight, including one written in the
previous cycle. The core acknowledges a commit once it has applied it, so
``COMMIT[0]`` and ``STATUS[1]`` read 1 until then. A commit that ``hresetn``
abandoned after the core captured it is still applied, and ``COMMIT[0]``
reads 1 for up to six ``hclk`` cycles after ``hresetn`` rises. Cull mode 3
culls every triangle that reaches the cull and reads 3 in ``STATUS[10:9]``.
``CULL`` reads back all four bits as written, which are the shadow values.
``STATUS`` shows the active cull mode and winding, but no bit shows the
active ``CULL[3]``. ``hrdata`` is 0 outside read data phases.

After the core reset the active configuration is the reset value of every
shadow register: unit viewport, g = 1, no culling, counter-clockwise front
faces. The guard-band exponents in use are derived from the viewport as
doc/spec.rst section 5.7 says, and can be read in ``STATUS``.

The revision in ``ID[15:8]`` tells software how the cull behaves. The
revisions differ as the table below gives, and in nothing else at the ports
and registers.

.. table:: Registers and cull by revision

   ============================  ====================  ====================  ====================
   Item                          Revision 2            Revision 3            Revision 4
   ============================  ====================  ====================  ====================
   Releases                      1.0 to 1.2            1.3 and 1.4           1.5
   ``ID``                        0x50430200            0x50430300            0x50430400
   Cull mode 3                   Applied as mode 0     Culls every triangle  Culls every triangle
                                                       that reaches the      that reaches the
                                                       cull                  cull
   ``STATUS[10:9]`` in mode 3    0                     3                     3
   ``CULL[3]``                   Reads 0, writes       Reads 0, writes       Read-write, reset 0
                                 ignored               ignored
   Triangle whose box holds no   Culled                Culled                Culled while
   pixel center                                                              ``CULL[3]`` is 0,
                                                                             sent while it is 1
   ============================  ====================  ====================  ====================

In mode 3, revisions 3 and 4 cull every triangle, front- and back-facing
alike, and count it in ``CNT_CULLED``. Triangles discarded or rejected before
the cull, and ``CNT_CLIPPED``, are the same in every mode and revision.

In revision 4, a triangle whose bounding box holds no pixel center is not
culled for that reason while the active ``CULL[3]`` is 1, so that setup can
rasterize conservatively. Zero area, the culled facing and cull mode 3 cull
it exactly as when the bit is 0. A triangle kept in this way leaves like any
other, fan triangles included, and counts in ``CNT_TRI_OUT``, not in
``CNT_CULLED``. The bit is committed with the rest of ``CULL`` through the
held copy and becomes active at the same applied commit as ``CULL[2:0]``, so
every triangle is culled under one mode, winding and keep bit. Software must
read revision 4 before it relies on ``CULL[3]``, because revision 3 ignores
the write and culls such triangles.

Release 1.3 was made as an ECO on release 1.2's routed layout, so its ports,
pin map, timing views and abstract are those of release 1.2
(doc/integration.rst, section 11). Release 1.4 has the same function and
ports in a new layout, with new timing views and an abstract equal to release
1.2's (doc/integration.rst, section 12).

Release 1.5 is release 1.4's routed layout with ECO 2, which adds
``CULL[3]`` and revision 4 in the metal layers alone (doc/spec.rst, section
8.4). For the chip, software sees one new bit and a new revision, and
nothing else at the ports changes. The pins, the pin map, the outline, the
supply straps and the clock trees are release 1.4's, and the LEF abstract
must equal release 1.4's byte for byte, so a chip floorplan and its power
grid need no change. The netlist, parasitics, timing models and GDS are
written again from the ECO's layout with the same pins, as release 1.3's
were (doc/integration.rst, section 13).

7. Throughput
=============

With setup always ready and both input ports always offered, a triangle strip
leaves at one triangle every three cycles. A triangle that crosses one plane,
with its vertices already retired and the block otherwise idle, has its last
beat accepted by setup at most 64 cycles after its index beat was accepted.
Both figures hold in every revision, and ``CULL[3]`` changes neither.
