.. ===========================================================================
..  spec.rst
..  pevensey-clip block specification
.. ===========================================================================

=====================================
pevensey-clip block specification
=====================================

1. Design
=========

pevensey-clip is the primitive clipper and culler of a client GPU's geometry
pipeline. Eight instances sit in the GPU, one per shader engine, between the
vertex shader's output buffer and triangle setup. The block takes transformed
vertices in clip space, stores them by slot, assembles triangles from index
beats, rejects those that cannot be seen, clips those that cross the near, far
or guard-band planes, and sends the survivors to setup in input order.

It is delivered as one flat ASAP7 hard macro named ``pevensey_clip``. The core
clock ``clk`` runs at 850 MHz (1.176 ns) and the AHB-Lite fabric clock ``hclk``
at 400 MHz (2.5 ns), asynchronous to it. The planned size is the synthesized
netlist at two lanes, 70,966 standard cells (13,921 of them registers) and ten
SRAM macros, at commit e5cf599. It replaces the first estimate of about 53,000
cells, which left out much of the state that the vertex stage, the assembler
and the clip engine hold (section 7.3). The outline of 196.452 x 130.950 um was
fixed at RTL freeze from the 70,593 cells of that time (section 8).

The plane clipping follows the one-vertex-in, one-vertex-out processing element
and the fan re-triangulation of *Design of an Efficient Clipping Engine for
OpenGL-ES 2.0 Vertex Shaders in 3D Graphics Systems* (sections 3.2 and 3.5).
Its fixed-point mode is not used.

The lane count ``LANES`` is the sizing parameter. It is 2, and the schedules
of section 7 are written for two lanes. With two lanes a new vertex takes three
cycles, a strip runs at one triangle every three cycles, and a triangle that
crosses one plane leaves within 64 cycles.

This specification gives revision 4 of the function (``ID`` 0x50430400),
which release 1.5 makes on release 1.4's routed layout as a change in the
metal layers alone (section 8.4). Revision 4 adds one configuration bit,
``CULL[3]``, which keeps triangles whose bounding box holds no pixel center.
The sources, and release 1.4 built from them, are revision 3, which lacks
that bit and is otherwise the same. Section 10 sets the revisions side by
side.

2. Ports
========

All ports are on the top module. Every valid/ready port transfers on a rising
``clk`` edge at which both are high, and the sender holds ``valid`` and the
data until then.

.. table:: Top-level ports

   ====================================  =======  =====  =========  =========  ===============================
   Port                                  Dir      Width  Clock      Edge       Function
   ====================================  =======  =====  =========  =========  ===============================
   ``clk``                               in       1                 SW corner  Core clock, 850 MHz
   ``rst_n``                             in       1      async      west       Core reset, active low
   ``vtx_valid``, ``vtx_ready``          in, out  1, 1   clk        west       Vertex port handshake
   ``vtx_data``                          in       136    clk        west       x, y, z, w (FP32) and slot
   ``idx_valid``, ``idx_ready``          in, out  1, 1   clk        west       Index port handshake
   ``idx_data``                          in       32     clk        west       Three slots and a tag
   ``tri_valid``, ``tri_ready``          out, in  1, 1   clk        east       Setup port handshake
   ``tri_data``                          out      192    clk        east       One output vertex beat
   ``hclk``                              in       1                 north      Fabric clock, 400 MHz
   ``hresetn``                           in       1      hclk       north      Fabric reset, active low
   ``hsel`` ... ``hready``               in              hclk       north      AHB-Lite slave inputs
   ``hreadyout``, ``hresp``, ``hrdata``  out             hclk       north      AHB-Lite slave outputs
   ``scan_en``                           in       1                 south      Scan shift enable
   ``scan_in``, ``scan_out``             in, out  8, 8   clk, hclk  south      Chains 0 to 6 on clk, 7 on hclk
   ====================================  =======  =====  =========  =========  ===============================

The beat formats are given in doc/interface.rst.

3. Clocks, resets and modes
===========================

3.1 Clocks and modes
--------------------

.. table:: Clocks

   =======  ========  ====================  =============================================
   Clock    Period    Source                Domain
   =======  ========  ====================  =============================================
   clk      1.176 ns  ``clk`` pin           Everything but the AHB slave
   hclk     2.5 ns    ``hclk`` pin          AHB slave, shadow registers, status snapshot
   =======  ========  ====================  =============================================

In mode ``func`` both clocks run at their periods and ``scan_en`` is 0. In mode
``shift`` both run at 10 ns and ``scan_en`` is 1. Setup uncertainty is 35 ps
and hold uncertainty 8 ps on both clocks in both modes. Cells and nets carry 5%
OCV derates and the SRAM macros 10%, because their views are typical only.

Function is specified with each clock at or below its ``func`` frequency
(850 MHz for ``clk``, 400 MHz for ``hclk``) and the ``hclk`` period from one to
three ``clk`` periods. The ``func`` pair has a ratio of 2.13 and the ``shift``
pair 1. The range follows from the fixed counts of the crossings (section 3.3),
and the crossing bounds of doc/interface.rst, given in cycles of each clock,
hold over all of it.

Either clock can be stopped while the other runs. The handshakes wait without
a time-out, so with ``hclk`` stopped the core keeps working and its snapshot
waits, and with ``clk`` stopped a commit waits. Each completes once the clock
runs again. The counts of section 3.3 assume that the other side answers in
time after a reset, so ``clk`` must run from the assertion of ``hresetn``
until 8 ``hclk`` cycles after it rises, and ``hclk`` from the assertion of
``rst_n`` until 19 ``clk`` cycles after it rises.

3.2 Resets
----------

Every flip-flop has a synchronous reset or none, so every flip-flop can be a
scan flop, and the clocks run during reset. ``rst_n`` enters through a two-flop
synchronizer. ``hresetn`` is deasserted on an ``hclk`` edge, as AHB requires,
so it is used directly as the AHB slave's synchronous reset. While a domain's
reset is asserted its ports accept nothing: ``vtx_ready``, ``idx_ready`` and
``tri_valid`` are low, and ``hreadyout`` is high with an OKAY response.

At power-up both resets are asserted together, with both clocks running, for at
least eight ``hclk`` cycles. Every flip-flop that holds state in use after
reset (valid bits, counters, configuration, requests and acknowledges) is
cleared by its domain's reset, so the block starts with its defaults and no
commit in flight whatever its power-up state. The held data of the crossings
and the SRAM contents are never reset, and are never used before they are
written.

.. table:: A reset of one domain alone

   ===========  ==================================================  ==============================================
   Reset        Effect in its own domain                            Effect in the other domain
   ===========  ==================================================  ==============================================
   ``rst_n``    All work in flight is discarded. Slot valid bits,   The AHB slave keeps working. A commit whose
                counters, error bits and the active configuration   request is raised completes once the core
                return to their defaults. SRAM contents are kept,   leaves reset. Status reads show the core in
                and every slot reads as unwritten.                  reset and return the last snapshot.
   ``hresetn``  Shadow registers return to their defaults. The      The core keeps its active configuration and
                commit handshake is left as section 3.3 says.       keeps running.
   ===========  ==================================================  ==============================================

3.3 Crossings
-------------

Two crossings exist, both four-phase request/acknowledge handshakes whose
request and acknowledge each pass through a two-flop synchronizer
(``pc_sync``). The carried data is a held register that is stable from the
rise of the request until the fall of the acknowledge.

* The commit carries the held copy of the shadow configuration from ``hclk``
  to ``clk``.
* The snapshot carries the counters, error bits and core status from ``clk``
  to ``hclk``. It runs freely: the core loads its holding register and raises
  the request, the fabric side captures and acknowledges, and the core starts
  the next round once the acknowledge has fallen.

The held data is never reset. A request and an acknowledge are cleared by
their own domain's reset. After a reset, a side raises a new request only once
its synchronized acknowledge reads 0, so a stale acknowledge never lets new
data overwrite a copy in flight. A receiver captures only while its
synchronized request is high. A receiver that is reset during a capture clears
its acknowledge and captures again once it leaves reset, because the data is
still held. A sender that is reset with its request raised drops the request,
so the transfer is either applied whole, when the receiver has already
captured it, or not at all. A commit written while the previous one is still
in flight, including one that a reset abandoned and whose acknowledge has not
fallen yet, gets an ERROR response.

Every crossing path and ``rst_n`` are constrained with
``set_max_delay -ignore_clock_latency`` of 1.176 ns and
``set_false_path -hold``.

A level sent across is taken by the first flop of the receiving synchronizer
on the first or second edge of the receiving clock after it changes, because
the path bound of 1.176 ns is no longer than either period. The synchronizer's
output follows one edge later, and a register that acts on it changes on the
third or fourth edge, at most four periods after the change. One round of the
snapshot (request, acknowledge, and the fall of each) therefore takes at most
eight ``hclk`` and eight ``clk`` cycles, and its capture lands at most four
``hclk`` cycles after its load.

Four fixed counts keep a side from acting on a stale view of the other after a
reset. Each holds only over a range of the ratio r of the ``hclk`` period Th to
the ``clk`` period Tc, as the table below derives. X is the first ``hclk``
edge that samples ``hresetn`` low, and R the first ``clk`` edge at which the
core reset is in effect.

.. table:: Fixed counts of the crossings and the ratio limits that they set

   =============  =======  ================================================  ==================  ========
   Count          Cycles   Event that it must cover                          Condition           Limit
   =============  =======  ================================================  ==================  ========
   Commit send,   6 hclk   An acknowledge that the core raises, at most 3    3 Tc < 4 Th         r > 0.75
   abandon                 ``clk`` edges after X, for a request that
                           ``hresetn`` dropped. Its synchronizer must show
                           it by edge X + 6.
   Snapshot       8 hclk   The core's reload of its holding register in      6 Tc - Th < 9 Th    r > 0.6
   receive,                answer to the acknowledge that ``hresetn``
   settle                  cleared, at most 5 ``clk`` cycles after that
                           acknowledge rose (one ``hclk`` cycle or more
                           before X) or 4 after X, plus the 1.176 ns path.
                           It must land before the first capture, X + 9.
   Commit apply,  15 clk   The drop of a request that the core               4 Th < 14 Tc        r < 3.5
   settle                  acknowledged on edge R - 1, at most 4 ``hclk``
                           edges later. Its synchronizer must show it by
                           edge R + 15, before the first capture.
   Snapshot       15 clk   The acknowledge of a capture of the request       3 Th < 13 Tc        r < 4.33
   send, settle            that the core reset dropped, at most 3 ``hclk``
                           edges after R. Its synchronizer must show it by
                           edge R + 15, before the first load.
   =============  =======  ================================================  ==================  ========

A count that misses its event can lose a commit that software reads as done,
apply a dropped commit again after a core reset, or tear a snapshot. The range
of section 3.1 keeps a margin to the tightest limits, 0.75 and 3.5, for the
synchronizers' resolution time and the clock latencies.

4. Registers
============

The AHB-Lite slave holds the shadow configuration (viewport sx, ox, sy, oy,
sz, oz as FP32, the guard exponent g from 1 to 4 stored as g - 1, the cull
mode, the front-face winding and, in revision 4, the keep bit), the commit
register, and the last snapshot of the status, the sticky error bits and the
counters. The register map and its access rules are in doc/interface.rst,
section 6.

A commit copies the shadow registers and the clear flag into the held copy and
raises the commit request on the ``hclk`` edge that ends the ``COMMIT`` write.
The core takes its own copy on the first ``clk`` edge at which its synchronized
request is high, its previous acknowledge is low, and it is out of reset, past
its settle count and not loading a configuration (doc/interface.rst, section 4,
gives the bound). Its input ports can still accept a vertex and a beat on the
next edge. The core then applies the commit once the vertex stage, the
assembler and the clip engine are empty, holding ``vtx_ready`` and
``idx_ready`` low meanwhile. Triangles already in the order buffer still leave.
Applying a commit loads registers 0 to 7 of the execution core, derives the
guard-band exponents (section 5.7) and sets the active cull mode, winding and
keep bit. After the core reset the same sequence loads the reset values.

``STATUS`` shows the active cull mode and winding but not the active keep
bit, and ``CULL`` reads back the shadow value of all four bits. Showing the
active bit would take two more flip-flops, one in the snapshot's holding
register and one in its fabric capture (section 3.3). In release 1.5 each
would be a further spare with its own recirculating gates (section 8.4), for
a value that software has committed itself.

5. Arithmetic
=============

The figures of this section define the results bit for bit. The reference
model (model/pevensey_model) implements them, and the RTL must equal it.

5.1 Number format
-----------------

All arithmetic is IEEE 754 binary32 with round to nearest, ties to even.
Denormal inputs are read as zero of the same sign. A result whose magnitude,
rounded to 24 significant bits with an unbounded exponent, is below 2^-126 is
returned as zero with the sign of the exact result. A result that rounds to
2^128 or more is infinity. Every NaN result is the quiet NaN 0x7FC00000, and
the sign of a NaN input is never propagated.

5.2 Fused multiply-add
----------------------

``fma(a, b, c, np, nc)`` returns (-1)^np a b + (-1)^nc c rounded once. The
flags ``np`` and ``nc`` negate the product and the addend. A NaN input, 0 times
infinity, and infinity minus infinity give NaN. An exact zero sum is +0, except
that the sum of two negative zeros is -0. ``mul(a, b)`` is
``fma(a, b, -0.0, 0, 0)``, which returns the rounded product with its own sign.

5.3 Reciprocal
--------------

``recip(a)`` reads a after denormal flushing.

* NaN gives NaN, ±0 gives ±infinity and ±infinity gives ±0.
* Otherwise let a = (-1)^s (1 + m/2^23) 2^(e-127), with biased exponent e and
  23-bit fraction m. If m is 0 the result is (-1)^s 2^(127-e), which is zero
  when 254 - e is 0.
* If m is not 0, let i = m[22:16] and t = m[15:0]. The table entry i holds C0
  (29 bits), C1 (21 bits) and C2 (13 bits). With u = (t t) >> 16,

  ``y = C0 - ((C1 t) >> 15) + ((C2 u) >> 14)``

  computed in integers, clamped to [2^27, 2^28 - 1]. y / 2^28 approximates
  1 / (1 + m/2^23) in (0.5, 1). The fraction of the result is
  y[26:4] rounded to nearest even on y[3:0]. The biased result exponent is
  253 - e, or 254 - e when the rounding carries out. An exponent of 0 or less
  gives zero of sign s.

The table is generated by the reference model (``model/gen_recip_table.py``)
by interpolation on three Chebyshev nodes in each of the 128 segments, and is
committed as ``rtl/pc_recip_table.sv``. CI regenerates it and compares.

5.4 Comparisons and outcodes
----------------------------

Outcodes compare exact real values: ``x > 2^g w`` is decided on the real
numbers that the FP32 inputs represent, with no rounding of 2^g w. The ten
outcode bits of a vertex are, with G_x = 2^gx and G_y = 2^gy (section 5.7):

.. table:: Outcode bits

   ===  ==========  ============
   Bit  Name        Outside when
   ===  ==========  ============
   0    left        x < -w
   1    right       x > w
   2    bottom      y < -w
   3    top         y > w
   4    near        z < -w
   5    far         z > w
   6    gb left     x < -G_x w
   7    gb right    x > G_x w
   8    gb bottom   y < -G_y w
   9    gb top      y > G_y w
   ===  ==========  ============

Denormal inputs are read as zero of their sign. A vertex with a non-finite
input has all outcodes 0; its triangles are
discarded before outcodes are used.

5.5 Vertex transform
--------------------

For a vertex (x, y, z, w) with viewport scales and offsets s and o:

.. code-block:: text

   rw = recip(w)
   px = mul(x, rw)     X = fma(px, sx, ox)
   py = mul(y, rw)     Y = fma(py, sy, oy)
   pz = mul(z, rw)     Z = fma(pz, sz, oz)

The screen vertex is (snap(X), snap(Y), Z, rw). ``snap`` converts to signed
16.8 fixed point: v times 256 rounded to the nearest integer, ties to even,
saturated to [-2^23, 2^23 - 1]. NaN snaps to 0.

The vertex stage sets three flags: ``non_finite`` when x, y, z or w is NaN or
infinite, ``w_zero`` when w is ±0 after flushing, and ``divide_flag`` when
rw, X, Y or Z is not finite.

5.6 Cull arithmetic
-------------------

With snapped vertices (X0, Y0), (X1, Y1), (X2, Y2) as integers in 1/256 pixel,
the doubled area is

``A = (X1 - X0)(Y2 - Y0) - (X2 - X0)(Y1 - Y0)``

computed exactly (25-bit differences, 51-bit result). A triangle faces front
when A > 0 and the front face is counter-clockwise, or A < 0 and the front face
is clockwise. A triangle with A = 0 is culled. The bounding box contains a
pixel center when, on each axis, ceil((min - 128) / 256) <= floor((max - 128) /
256). A center on the box edge counts as contained.

5.7 Guard-band exponents
------------------------

On a commit with guard exponent g (1 to 4), the exponent for x is the largest
g' in 1..g for which

``floor(|sx| 2^(g'+9)) + floor(|ox| 2^9) < 2^24``

holds, where a term whose value is 2^15 or more, or not finite, fails the test.
This is exact for ``2^g' |sx| + |ox| < 2^15``. When no g' in 1..g holds, the
exponent is 0 and the guard band equals the view volume. The same applies to y
with sy and oy. G_x = 2^gx and G_y = 2^gy are loaded as FP32 into registers 6
and 7.

5.8 Plane distances
-------------------

.. table:: Plane distances, inside when d >= 0 (-0 is inside)

   =========  ======================  =====
   Plane      d                       Order
   =========  ======================  =====
   near       fma(w, 1.0, z)          1
   far        fma(w, 1.0, z, nc=1)    2
   gb left    fma(w, G_x, x)          3
   gb right   fma(w, G_x, x, nc=1)    4
   gb bottom  fma(w, G_y, y)          5
   gb top     fma(w, G_y, y, nc=1)    6
   =========  ======================  =====

5.9 Intersection
----------------

An edge between an inside vertex A (dA >= 0) and an outside vertex B (dB < 0)
is always computed with A first. Both distances are first scaled by one power
of two: with E the larger of their biased exponents, each nonzero distance
gets biased exponent e - E + 127, and one whose new exponent is 0 or less
becomes zero of its sign. The fraction is unchanged. An infinite distance
is scaled as the value 2^128, so it becomes ±1.0. Then, for each component
c of (x, y, z, w, b1, b2):

.. code-block:: text

   p_c   = mul(dB', A_c)
   num_c = fma(dA', B_c, p_c, nc=1)          dA' B_c - dB' A_c
   s     = fma(dA', 1.0, dB', nc=1)          dA' - dB'
   r01   = recip(s)
   rden  = recip(num_w)
   n_c   = mul(num_c, r01)                   clip-space result, all six
   q_x   = mul(num_x, rden)   X = fma(q_x, sx, ox)
   q_y   = mul(num_y, rden)   Y = fma(q_y, sy, oy)
   q_z   = mul(num_z, rden)   Z = fma(q_z, sz, oz)
   iw    = mul(s, rden)

The new vertex is (n_x, n_y, n_z, n_w, n_b1, n_b2) in clip space and
(snap(X), snap(Y), Z, iw) on screen. Its screen values are computed once, when
it is made, and travel with it through later passes. Because the inside vertex
always comes first and the screen values are never derived again, two
triangles that share an edge get one bit-identical point where a plane cuts
it, whatever their vertex order and whatever other planes either crosses. If any of the six n_c, X, Y, Z or iw is
not finite, the whole source primitive is discarded.

6. Operation
============

6.1 Vertex stage
----------------

A vertex is accepted into a registered input buffer, its flags and outcodes
are computed, and its transform (section 5.5) runs on the execution core. The
results are snapped and written to both stores in acceptance order. A vertex
whose slot is 128 or more is dropped, sets error bit 0, and still retires in
order as a write without a store access.

6.2 Vertex stores
-----------------

The clip-space copy (x, y, z, w) of each slot lives in ``u_clip_lo`` and
``u_clip_hi``, the screen-space word (``screen_word_t``: X, Y, Z, 1/w,
outcodes and flags) in ``u_screen_lo`` and ``u_screen_hi``. Each pair is one
128-bit word per slot. A valid bit per slot is cleared by reset and by an
applied commit, and set by a write. A commit is applied only when the vertex
stage, assembler and clip engine are empty, and it also drops the vertices
that the assembler holds for reuse. The stored screen words and outcodes were
made under the old configuration, so vertices must be sent again after a
commit.

6.3 Slot ordering
-----------------

Every accepted vertex is numbered in order. A triangle uses, for each slot,
the newest vertex for that slot accepted at or before the cycle in which its
index beat was accepted. A vertex and a beat accepted in the same cycle count
as the vertex first. Every index beat records the number of vertices accepted
by then and waits until that many have retired (read after write). A beat skips the queue when the
queue and the read stages are empty and its vertices have retired. A vertex
waits to write its slot until every index beat accepted before it has read
that slot from both stores (write after read). An index queue of sixteen beats
sits between the port and the screen-store read.

6.4 Assembler and cull
----------------------

Each index beat names three slots. The assembler reads them from the
screen-space store, reusing the previous beat's vertices where a slot repeats
and no vertex for it was accepted after the previous beat and at or before this
one. A triangle then meets these steps in order:

#. A slot of 128 or more discards it and sets error bit 1.
#. A slot not written since the last reset or applied commit discards it and
   sets error bit 2.
#. A vertex with ``non_finite`` discards it.
#. A vertex with ``w_zero`` or ``divide_flag`` whose outcode bits 4 to 9 are
   all 0 discards it. A flagged vertex with one of those bits set is outside a
   plane that step 6 clips against, so the clip engine removes it.
#. If all three vertices have one of outcode bits 0 to 5 set, it is rejected.
#. If any vertex has outcode bit 4, 5, 6, 7, 8 or 9 set, it is clipped. It is
   given 21 order-buffer entries and goes to the clip engine.
#. Otherwise it is given 3 entries and goes to the cull, which culls it when
   its area is zero, when it faces the culled way, when cull mode 3 is active,
   or when its bounding box holds no pixel center (section 5.6) and the active
   keep bit is 0.

Entries are given in input order at step 6 or 7, which waits until they are
free. Fan triangles from the clip engine pass through the same cull and have
priority at its input. Cull mode 3 culls every triangle that reaches the cull,
fan triangles included, whichever way it faces. A triangle that crosses a
plane is still clipped and counted in ``CNT_CLIPPED`` under mode 3, and its
fan triangles are then culled and counted in ``CNT_CULLED``.

The keep bit (``CULL[3]``, revision 4, reset 0) serves setup's conservative
rasterization, which must also receive the small triangles that touch pixels
without covering a pixel center. While the active bit is 1, a triangle is not
culled for its bounding box holding no pixel center. Zero area, the culled
facing and cull mode 3 cull it exactly as when the bit is 0. A triangle kept
in this way is sent to setup like any other and counted in ``CNT_TRI_OUT``,
not in ``CNT_CULLED``. The bit applies to fan triangles in the same way. It
is committed through the held copy with the rest of ``CULL`` and becomes
active at the same applied commit as ``CULL[2:0]``, so every triangle is
culled under one cull mode, winding and keep bit.

6.5 Clip engine
---------------

The clip engine takes one triangle at a time. It reads the three vertices from
the clip-space store as soon as it takes the triangle, and then clips against
each plane that any original vertex lies outside of, in the order of section
5.8. The original vertices carry weights (b1, b2) of (0, 0), (1, 0) and (0, 1)
and keep their screen words from the store.

A pass takes the polygon V[0..n-1] and its distances d[i], and for i = 0 to
n - 1 looks at the edge from P = V[i-1] (V[n-1] for i = 0) to C = V[i]:

.. table:: Output of one clip step

   ==========  ==========  =====================================
   d of P      d of C      Output
   ==========  ==========  =====================================
   inside      inside      C
   inside      outside     intersection of (P, C)
   outside     inside      intersection of (C, P), then C
   outside     outside     nothing
   ==========  ==========  =====================================

A plane is skipped when no vertex of the current polygon lies outside it by
the exact comparison of section 5.4. Every vertex is compared with the far and
guard-band planes as it enters the engine, the original vertices when their
clip-space words arrive and a new vertex when it is made. A pass over the
original vertices whose new vertices leave no plane to clip sends its fan
directly, as a one-plane triangle does. A vertex that is inside by that comparison has d >= 0 for the
plane, because the distance FMA rounds to a value of the same sign or flushes
to a zero, which is inside. A skipped pass would therefore have returned the
polygon unchanged, so skipping changes no output and the reference model may
run every pass. It only saves time, for example after a near pass that removes
a vertex with negative w, which lies outside all four guard-band planes.

The polygon is checked after every pass. One of fewer than three vertices
ends the primitive with no triangle, and one of more than nine, which only
rounding can make, discards it. A discarded primitive adds to no counter but
``CNT_CLIPPED``.
Working polygons of up to nine vertices (three 64-bit words of x, y, z, w, b1
and b2, and two words of screen data) alternate between the 64 x 64 SRAMs
``u_poly0`` to ``u_poly2``. The last pass sends its output as the fan
(U0, Uk, Uk+1), k = 1 to m - 2, with fan index k - 1, and does not write it
back.

6.6 Order buffer
----------------

Three 128 x 64 SRAMs ``u_beat0`` to ``u_beat2`` hold 128 beats of 192 bits.
Each reservation has a completion record with a done bit and the number of
triangles that survived. The reader waits for done, sends the surviving
triangles, sets the last-triangle bit on every beat of the last one, and skips
the rest of the reserved entries. A completion can arrive before the last
beats of its record are written, but only when the reader, reading one beat a
cycle from then on, cannot reach a beat before the cycle after its write. A
two-entry skid buffer drives the setup
port, so ``tri_ready`` has a registered path.

7. Microarchitecture
====================

7.1 Execution core
------------------

The execution core (``pc_exec_core``) holds the register file
(``pc_regfile``, 32 x 32 bits, 3L+1 read and L+2 write ports), L FMA lanes
(``pc_fma_lane``) and the reciprocal unit (``pc_recip``). Two clients issue to
it, the clip engine first and the vertex stage second. Each presents a bundle
from flip-flops: one ``lane_op_t`` for each lane, one ``recip_op_t``, and a
valid bit. The configuration loader has a third port, ``load_op_t``, used only
while both clients are idle.

The plan accepts 1 to 3 lanes, and this design builds two. The execution core
itself takes any value of ``LANES``, but the vertex schedule (section 7.2) and
the clip engine's intersection schedule place their operations on two lanes.
For any other value ``pevensey_clip`` therefore stops at elaboration with the
message "LANES is N, but the vertex and intersection schedules are written for
two lanes", where N is the value given.

.. table:: Pipelines

   ==========  ==============  ================================
   Unit        Stages          Dependent operation issues after
   ==========  ==============  ================================
   FMA lane    R, E1 to E5, W  6 cycles
   Reciprocal  R, E1 to E4, W  5 cycles
   Load        R, W            1 cycle
   ==========  ==============  ================================

In R the operands are read from the register file or taken from the bundle
(``immediate``), and a register written in W during the same cycle is
bypassed. A bundle issues whole, in the cycle in which every unit that it uses
is free of the higher-priority client's bundle and the scoreboard is clear.
The scoreboard has one pending bit a register. It is set when an operation
that writes the register issues and cleared at its W. A bundle waits while a
source or destination is pending, unless that register is written in W in the
same cycle. Lane op k of a bundle always runs on lane k.

Every result in W appears on a result bus (``result_t``) with its client and
tap, whether or not it writes a register. A client captures the results that
carry its own client bit and a set tap bit.

.. table:: Register allocation

   ==========  ==========================================================
   Registers   Use
   ==========  ==========================================================
   0 to 5      sx, ox, sy, oy, sz, oz, loaded on a commit
   6, 7        G_x, G_y, loaded on a commit
   8 to 16     Vertex stage: rw[0..2], px[0..1], py[0..1], pz[0..1]
   17 to 31    Clip engine
   ==========  ==========================================================

7.2 Vertex schedule
-------------------

The vertex stage issues one bundle a cycle in a repeating pattern of three
(slots j of three cycles). Vertex j enters at slot j. Its operands are
immediates from the vertex stage's own pipeline of held vertices.

.. table:: Vertex bundles in slot j

   ======  ==========================================  ==========================================
   Bundle  Lane 0                                      Lane 1 and reciprocal
   ======  ==========================================  ==========================================
   B0      px[j%2] = mul(x of j-2, rw[(j-2)%3])        X of j-4 = fma(px[j%2], sx, ox), tap;
                                                       rw[j%3] = recip(w of j), tap
   B1      py[j%2] = mul(y of j-2, rw[(j-2)%3])        Y of j-4 = fma(py[j%2], sy, oy), tap
   B2      pz[j%2] = mul(z of j-2, rw[(j-2)%3])        Z of j-4 = fma(pz[j%2], sz, oz), tap
   ======  ==========================================  ==========================================

Reads of a register come before or in the same bundle as its next write, so
the schedule is correct in program order and a stall only delays it. A vertex
leaves the schedule after its slot j+4. Slots advance only while a vertex is in
the schedule; a new vertex enters a slot only if the result buffer has room.

7.3 Units and interfaces
------------------------

Each unit's estimated cell count was made before the RTL. Beside it stand the
cells and registers of the unit in the synthesized netlist of commit
e5cf599, which is that of runs 11 to 13, counted from each cell's instance path
by ``make unit-cells``. The SRAMs are not counted.

.. table:: Units

   ===================================  =================  =======================  =========  ===========  =========
   Unit                                 Module             Instance                 Estimated  Synthesized  Registers
                                                                                    cells      cells
   ===================================  =================  =======================  =========  ===========  =========
   Vertex stage                         pc_vertex_stage    u_vertex                 4,500      8,704        2,596
   Vertex stores                        pc_vertex_store    u_store                  1,500      2,418        402
   Assembler and cull                   pc_assembler       u_assembler              6,000      13,081       2,813
   Clip engine                          pc_clip_engine     u_clip                   3,500      13,054       3,172
   Execution core                       pc_exec_core       u_exec                   2,000      10,344       340
   Register file                        pc_regfile         u_exec.u_regfile         9,000      1,056        1,024
   FMA lanes                            pc_fma_lane        u_exec.g_lane[k].u_lane  2 x 9,500  4,315 and    2 x 571
                                                                                               4,363
   Reciprocal                           pc_recip           u_exec.u_recip           3,000      3,071        390
   Order buffer                         pc_order_buffer    u_order                  2,000      3,480        765
   AHB slave, configuration, crossings  pc_ahb_regs        u_ahb                    2,500      3,263        1,275
   Core reset synchronizer              pc_sync            u_reset_sync             none       3            2
   Logic between units                                     top level                none       3,814        0
   Total                                                                            53,000     70,966       13,921
   ===================================  =================  =======================  =========  ===========  =========

Synthesis optimizes across the unit borders and only then groups each cell
into a module. The register file's write decode, bypass and read multiplexers
were grouped into the execution core, so the register file's row holds only its
1,024 flip-flops and 32 clock gates. Together the two rows come to 11,400 cells
against 11,000 estimated. In the same way 3,814 cells, 1,764 of them inverters,
were left at the top level between the units and belong to none of them. The
ten SRAMs sit four in ``u_store``, three in ``u_clip`` and three in ``u_order``.

The netlist is 17,966 cells above the estimate. The vertex stage, the assembler
and the clip engine are 20,839 cells above theirs, because they hold more state
than the plan allowed for: the input and result buffers, the index queue, two
triangle buffers for the cull, the held vertices and the fan buffers
(``runs/r01_first_placement.rst``). These three units hold 8,581 of the 13,921
registers. The two lanes are 10,322 cells below their estimate, and the logic
between the units adds 3,814 cells that the plan did not count. Synthesis also
keeps every register under its RTL name and polarity, so that sign-off and the
equivalence check can pair it with the RTL. A synthesis of the same RTL without
that setting, made once for this comparison and not used, gave 67,571 cells and
13,597 registers, so the setting costs about 3,400 cells (4.8%). The netlist
holds the RTL's 116 clock gates and no scan flip-flops. The scan flip-flops
replace plain ones one for one after the floorplan, so scan adds area but no
cells.

SRAMs, clock gates and synchronizers sit behind ``pc_sram_128x64``,
``pc_sram_64x64``, ``pc_clock_gate`` and ``pc_sync``. The SRAM wrappers read
in one cycle and return the old word when a read and a write of one address
meet. The interfaces between units are these.

.. table:: Internal interfaces

   ==============================  ===========================================================
   From, to                        Signals
   ==============================  ===========================================================
   vertex stage to stores          store write valid/ready, drop, slot, clip word, screen word
   vertex stage to assembler       head vertex's slot and number (write-after-read query)
   assembler to vertex stage       write allowed
   stores to assembler             retired vertex count; screen read (slot in, word and valid
                                   bit one cycle later)
   stores to clip engine           clip read (slot in, word one cycle later)
   assembler to clip engine        triangle valid/ready: slots, tag, planes to clip, three
                                   screen words, order-buffer base, record index
   clip engine to assembler        clip-store reads done; fan valid/ready: triangle present,
                                   last, discard, three output vertices, fan index, source
                                   slots, tag, base, record index
   assembler to order buffer       reservation (size 3 or 21; base and record back), beat
                                   write (entry, 192 bits), completion (record, count)
   AHB slave to core               commit apply: load port (its valid also marks every slot
                                   unwritten and drops held vertices), active configuration
                                   (its guard exponents also to the clip engine), input hold
   units to AHB slave              counter increments, error bits, idle, core reset
   ==============================  ===========================================================

8. Floorplan
============

The die is 1.5 times as wide as it is tall, sized for a starting utilization of
53%. Before the RTL it was estimated as follows. At about 0.13 um2 a cell,
53,000 cells take about 6,900 um2; the ten SRAMs take 2,669 um2 (seven of
8.36 x 33.6 um and three of 8.36 x 28.0 um). The core is then about 18,100 um2,
or 165 x 110 um; the first synthesis fixes the real figure.

The outline was fixed at RTL freeze (commit d20e9ea) from the synthesized
netlist of that RTL, in the same way, and every later run holds it
(``flow/settings.tcl``). The netlist's 70,593 standard cells take 10,079.0 um2
by their physical views, or 0.143 um2 a cell, and the ten SRAMs 2,668.5 um2,
so 12,747.5 um2 in all. At 53% the core needs 24,051.8 um2, which at 1.5 to 1
is 126.628 um high. Rounded up to whole rows of 0.270 um, that is 469 rows, or
126.630 um. With a margin of 2.16 um on each side, the die is 130.950 um high.
The die, not the core, holds the aspect ratio. A die 1.5 x 130.950 = 196.425 um
wide leaves 192.105 um for the core, which is rounded to the nearest whole
site of 0.054 um (3,557.5 rounds up to 3,558 sites), or 192.132 um. The die is
then 196.452 um wide. The core of 192.132 x 126.630 um (24,329.7 um2) starts at
52.4%, as the floorplan of run 7 measured. The floorplan stage of commit
d20e9ea, run again on a new synthesis of that commit, reads the same 12,747.5
um2 and sets the same core.

The same steps are set out below, beside the netlist of commit e5cf599 (runs 11
to 13), whose RTL carries the review fixes. The cell counts and areas are those
that ``make unit-cells`` gives for each netlist.

.. table:: Outline from the synthesized netlist

   ===========================================  =======================  =======================
   Step                                         RTL freeze, d20e9ea      Commit e5cf599
   ===========================================  =======================  =======================
   Standard cells (registers)                   70,593 (13,856)          70,966 (13,921)
   Standard-cell area                           10,079.0 um2             10,146.0 um2
   SRAM area                                    2,668.5 um2              2,668.5 um2
   Cell and SRAM area                           12,747.5 um2             12,814.5 um2
   Core area at 53%                             24,051.8 um2             24,178.4 um2
   Core height at 1.5 to 1                      126.628 um               126.960 um
   Core height in rows of 0.270 um              469 rows, 126.630 um     471 rows, 127.170 um
   Die height, two margins of 2.16 um added     130.950 um               131.490 um
   Core width, 1.5 x die height less margins    192.105 um               192.915 um
   Core width in sites of 0.054 um              3,558 sites, 192.132 um  3,573 sites, 192.942 um
   Die width                                    196.452 um               197.262 um
   Start in the frozen core                     52.4%                    52.7%
   ===========================================  =======================  =======================

The outline of the left column is the one in use. Sized anew, the later netlist
would give the die of the right column, as run 10 did before the outline was
held, and that moved the SRAM row against the M9 straps
(``runs/r05_review_fixes.rst``). The floorplan therefore takes the frozen
outline, and stops if a netlist would start more than two points above 53%.

The SRAMs stand in one row along the north edge in facing pairs, N and FN, so
that their pins (all on one long side, on M4) open into a shared channel of
about 10 um that holds their address and data registers. The execution core
runs along the south edge next to the clock entry, with the register file
between the two lanes. The vertex stage is against the west pins, the order
buffer against the east pins and the AHB slave in the north-west corner.
Signals route on M1 to M7, and power on M9, with M8 used only inside the via
stacks. The M1 and M2 rails reach M9 straps through via stacks, and the M9
straps are the block's supply pins. The M9 pitch puts a VDD and a VSS strap
across every SRAM, and each strap joins every M4 supply stripe that it crosses
by a stack of its own, about 40 stacks a strap on the 33.6 um SRAMs. No M8
strap is used anywhere. The M2 rails and the SRAM stripes both run in the
direction of M8, so an M8 strap of one net would cut the stacks of the other
net beneath it, and over an SRAM it would leave the whole SRAM current to the
few stacks that land on it.

The core clock tree starts at the SW corner with a trunk on M6 and M7 to the
middle of the execution core, then a balanced tree over the registers and the
SRAM clock pins. Clock gates (``pc_clock_gate``, test enable on ``scan_en``)
sit on the lane pipelines, the register file's registers and the idle units.
The fabric tree is local to the AHB slave.

The placement after the clock tree stage is shown below. It is drawn by ``make
floorplan-picture`` from the clock tree stage of run 26, the layout of commit
504f96a with the pin map of section 8.1, the chains of section 8.2 and the
spare cells of section 8.3.

.. figure:: images/floorplan.png
   :alt: Placement after the clock tree stage, with each unit in its own color

   Cells by unit: ``u_vertex`` green, ``u_store`` magenta, ``u_assembler``
   cyan, ``u_clip`` blue, ``u_exec`` red, ``u_order`` dark green and ``u_ahb``
   purple, each named where most of its cells lie. The cells left at the top
   level, the spare cells and the tap cells are not colored. The ten SRAMs are the solid grey
   blocks along the north edge. Yellow lines join each buffer of the ``clk``
   and ``hclk`` trees to the buffers that it drives, from the clock pins down
   to the last level, which is left out. The ruler marks the ``clk`` trunk
   from its root buffer at the south-west corner to the buffer in the middle
   of the execution core, with the length of each leg in um.

8.1 Pin map
-----------

Every signal pin has a fixed place, given in the table below. The map is fixed
for the abutting neighbors from release 1.1 on; a later release changes it
only with a new map in this section. It depends on the outline alone, not on
any placement or netlist: the layout places each pin where the table puts it,
and a new placement or a later netlist with the same ports gives the same
pins.

Positions are those of the pin's centre, in um from the die's south-west
corner along the edge: y on the west and east edges, x on the north and south
edges. Every pin lies on a routing track of its layer. M4 runs horizontally
with tracks at y = 0.012 + 0.048 k um, M5 vertically with tracks at
x = 0.012 + 0.048 k um, so a pitch is given both in um and in whole tracks. A
bus's bits stand in the order given, at the pitch given, with no other pin
between them. A handshake pin (valid, then ready) continues its bus's run at
the same pitch beyond the bus's last bit, so it stands beside the run's end,
never inside it.

The runs are placed as follows. The spans named are those of the unit regions
in the frozen outline (``flow/1_floorplan.tcl``, netlist of commit e5cf599):
the execution core fills the rows up to y = 31.32 um, the vertex stage stands
against the west edge and the order buffer against the east edge from there up
to y = 93.96 um (232 rows of 0.270 um), and the AHB slave holds the north-west
corner above 93.96 um and west of x = 49.84 um.

- Vertex port, west. The vertex stage behind it registers all 136 bits of
  ``vtx_data``, each through a select gate, and ``vtx_valid`` and
  ``vtx_ready`` belong to the same stage. Its 138 pins spread over the
  stage's 62.64 um: 62.64 / 137 = 0.457 um, so the pitch is the widest whole
  number of M4 tracks below that, 9 tracks or 0.432 um, which is 1.6 rows a
  pin. A bit's input buffer, select gate and scan register take about 2.1 um
  of one row (0.324 + 0.432 + 1.350 um), so the 136 bits stand in bit order
  in a strip about 3.5 um deep beside the edge, one bit every 1.6 rows, and
  each pin's M4 track leaves eight free tracks beside it for the stage's own
  wires. The run of 59.184 um is centred on the stage's span (62.64 um) and
  starts on the track below, 33.036 um.

- ``rst_n``, west, outside both buses: 1.44 um (30 tracks) above the vertex
  run, beside the reset synchronizer, which stands where the vertex stage
  meets the AHB slave and the assembler.

- Index port, west. Its 32 registers stand in the assembler, which lies east
  of the vertex stage and the AHB slave, so its 34 wires cross the AHB
  slave's region, whose cells fill only about a third of it. The run starts
  1.44 um (30 tracks) above ``rst_n`` and takes 12 tracks (0.576 um, 2.1 rows)
  a pin, which spreads the 34 pins over 19.0 um of the slave's 34.8 um along
  the edge and leaves eleven free M4 tracks beside each wire.

- Setup port, east. The order buffer behind it drives all 192 bits of
  ``tri_data`` from its output registers, and ``tri_valid`` and ``tri_ready``
  belong to it. Its 194 pins spread over the buffer's 62.64 um: 62.64 / 193
  = 0.325 um, so 6 tracks or 0.288 um, 1.07 rows a pin. A bit's output
  register, skid register, select gates, inverter and output buffer take
  about 4 um of row, so the 192 bits stand in bit order in a strip about 4 um
  deep, and each pin's track leaves five free tracks beside it. The run of
  55.584 um is centred on the span and starts on the track above, 34.860 um.

- AHB port, north, within the western 30% of the edge (up to 58.94 um) and
  above the AHB slave (2.16 to 49.84 um, centre 26.0 um). The inputs come
  first from the west in the order of their declaration (``hresetn``, then
  ``hsel`` to ``hready``), then ``hclk``, then the outputs (``hreadyout``,
  ``hresp``, ``hrdata``). The pitch is 10 M5 tracks (0.480 um), and ``hclk``
  has two pitches free on each side, so that no data pin runs beside the
  clock. The 87 pitches and two gaps take 42.72 um, centred on the slave's
  span and starting on the track below, 4.620 um. The slave's 400 MHz
  budgets of 1,250 ps leave the pitch free of timing, so it is set by the
  span.

- South. ``clk`` on the first M5 track inside the core margin of 2.16 um,
  2.172 um, where the shader engine's clock spine ends. The eight chains'
  pins stand 24.000 um apart (500 tracks, the core width over eight chains,
  24.02 um, on whole tracks), each ``scan_out`` 2.016 um (42 tracks) east of
  its ``scan_in``, with chain 7 (on ``hclk``) westmost under the AHB slave and
  chains 0 to 6 after it. ``scan_en`` stands on the track nearest the edge's
  middle, 98.220 um.

.. table:: Pin map, pin centres from the die's south-west corner along the edge

   =========  =====  =====  ==========  =========  ==========  ======  ==================================
   Port       Edge   Layer  First (um)  Last (um)  Pitch (um)  Tracks  Bit order
   =========  =====  =====  ==========  =========  ==========  ======  ==================================
   vtx_data   west   M4     33.036      91.356     0.432       9       0 to 135, south to north
   vtx_valid  west   M4     91.788      91.788     -           -       -
   vtx_ready  west   M4     92.220      92.220     -           -       -
   rst_n      west   M4     93.660      93.660     -           -       -
   idx_data   west   M4     95.100      112.956    0.576       12      0 to 31, south to north
   idx_valid  west   M4     113.532     113.532    -           -       -
   idx_ready  west   M4     114.108     114.108    -           -       -
   tri_data   east   M4     34.860      89.868     0.288       6       0 to 191, south to north
   tri_valid  east   M4     90.156      90.156     -           -       -
   tri_ready  east   M4     90.444      90.444     -           -       -
   hresetn    north  M5     4.620       4.620      -           -       -
   hsel       north  M5     5.100       5.100      -           -       -
   haddr      north  M5     5.580       10.860     0.480       10      0 to 11, west to east
   htrans     north  M5     11.340      11.820     0.480       10      0 to 1, west to east
   hwrite     north  M5     12.300      12.300     -           -       -
   hsize      north  M5     12.780      13.740     0.480       10      0 to 2, west to east
   hwdata     north  M5     14.220      29.100     0.480       10      0 to 31, west to east
   hready     north  M5     29.580      29.580     -           -       -
   hclk       north  M5     30.540      30.540     -           -       -
   hreadyout  north  M5     31.500      31.500     -           -       -
   hresp      north  M5     31.980      31.980     -           -       -
   hrdata     north  M5     32.460      47.340     0.480       10      0 to 31, west to east
   clk        south  M5     2.172       2.172      -           -       -
   scan_in    south  M5     13.164      181.164    24.000      500     7, 0, 1, 2, 3, 4, 5, 6, west to east
   scan_out   south  M5     15.180      183.180    24.000      500     7, 0, 1, 2, 3, 4, 5, 6, west to east
   scan_en    south  M5     98.220      98.220     -           -       -
   =========  =====  =====  ==========  =========  ==========  ======  ==================================

Pins on M4 are 0.084 um long into the die and 0.024 um wide, pins on M5 0.024
um wide and 0.084 um long. ``make check-floorplan`` holds the placed layout to
this table and ``make views-check`` holds the LEF abstract to it, each pin by
edge, layer and position within one database unit (0.001 um).

8.2 Scan chains
---------------

Every flip-flop is a scan flop, and the flops are stitched into eight chains
after global placement (``flow/7_scan_stitch.tcl``): chains 0 to 6 on ``clk``
and chain 7 on ``hclk``. A scan hop runs from one flop's QN straight to the
next flop's SI, so its hold margin is the clock-to-output delay less the skew
between the two flops. Flops behind one clock gate, or the ungated flops of
one clock, form a clock branch, whose leaves the tree builder balances closely.
Two different branches were clocked 15 to 36 ps apart at FF in the layout of
run 14 (``runs/r07_hold_eco.rst``), more than a hop can take, so every such
hop needed a hold buffer. The chains are therefore ordered by branch:

- The scan flops of each clock are grouped by branch. The branch of a flop is
  the driver of its clock pin before the tree is built: a clock gate, or the
  clock port for an ungated flop.
- The flops of a branch are walked up and down the core in bands of 10.8 um.
- The branches follow one another, starting from the scan input of the
  clock's first chain. Each next branch is the one whose walk starts nearest
  to where the last one ended.
- This order is cut into chains of equal length, so a branch is split only
  where one chain ends and the next begins, and a chain crosses between
  branches once fewer than the number of branches that it holds.
- A chain that would end on a synchronizer's first stage ends on the nearest
  other flop of the same branch instead.

The order is set before the clock tree exists, so the clock arrivals are not
known, and the direction of a crossing cannot be chosen from them. The hold
repair buffers each crossing that needs it. ``clk`` has 109 branches (108
clock gates and the ungated tree) and ``hclk`` 9, so the chains cross at least
108 and 8 times. The chains are the following.

.. table:: Scan chains

   =====  =====  =====  ========  =========
   Chain  Clock  Flops  Branches  Crossings
   =====  =====  =====  ========  =========
   0      clk    1903   31        30
   1      clk    1904   45        44
   2      clk    1903   25        24
   3      clk    1904   1         0
   4      clk    1903   1         0
   5      clk    1904   1         0
   6      clk    1904   11        10
   7      hclk   596    9         8
   =====  =====  =====  ========  =========

``make check-floorplan`` holds the placed layout to this rule. Each chain must
run on its clock, hold within two flops of its length above, and cross between
branches no more often than the table gives. The chains of one clock may
differ in length by two flops at most. A branch may hold more than one run
only where one chain ends and the next begins.

8.3 Spare cells
---------------

The layout carries clusters of spare cells, so that a later functional change
can be made in the metal layers alone, with every cell, place and fill of the
base layout kept. A cluster holds the cells below, all in RVT, the flavor of
most of the design's logic. The gates are the small ones that a patch of
control logic needs, in both polarities, with an AOI and OAI pair and the
complex gates that the cull mode change of release 1.3 used (AND2, OR2, AO32,
OA332, AND5 and INV at x1 and x2). The kit has no multiplexer, so an AO22 and
an inverter stand in for one. The two buffers are the cell that the hold
repair uses, so that a metal change can also add hold delay. The flop is the
scan flop that the design's registers use.

.. table:: Cells of one spare cluster

   ===========  ==================  =====  ==========
   Kind         Cell                Count  Area (um2)
   ===========  ==================  =====  ==========
   Inverter     INVx1, INVx2        2      0.102
   NAND, NOR    NAND2x1, NOR2x1     2      0.175
   AND, OR      AND2x2, OR2x2       2      0.175
   AOI, OAI     AOI22x1, OAI22x1    2      0.292
   AO22         AO22x1              1      0.131
   AO32         AO32x1              1      0.117
   OA332        OA332x1             1      0.160
   AND5         AND5x1              1      0.117
   Buffer       BUFx2               2      0.146
   Flip-flop    SDFHx1              1      0.365
   Tie          TIELOx1             3      0.131
   Total                            18     1.910
   ===========  ==================  =====  ==========

Every input of a spare gate, and the flop's D, SI and SE, is held low by a
tie cell of its own cluster, with at most 18 inputs on a tie, so that a metal
change cuts a single tie wire and a tie never meets its capacitance limit. The
outputs are left open. The spare gates, their tie cells and their tie nets
are dont_touch, so that repair neither resizes nor buffers them and the tie
repair neither splits nor moves them. The flop is not, because the clock tree
builder stops at a dont_touch sink. Its clock pin is on the ungated tree near
it (``hclk`` inside the AHB slave's region and ``clk`` elsewhere), it is on no
scan chain, and with D and SE low it holds 0 after the first clock edge.

A spare is useful only if it lies close to the logic that a change touches.
A metal-only change cannot resize or buffer, so the wire from a spare to its
load is driven by the spare's own x1 or x2 output, and its delay comes out of
the setup margin that the release leaves. The grid is sized so that the wire
to the nearest spare of each kind costs at most half of release 1.2's setup
margin at SS (+54.1 ps, release 1.4's floor in section 10), which leaves the other half
for the change's own logic. A wire of d um driven by a cell whose delay rises
by s ps per fF of load costs about s c d + r c d\ :sup:`2`/2 by the Elmore
model, with the flow's signal wire estimate of c = 0.173 fF/um and r = 32.3
ohm/um. The slope s is taken from the SS Liberty at the third input slew
between the second and fourth load points, the worst over the cell's arcs.

.. table:: Reach of each spare kind at half the setup margin (27.05 ps)

   ===================================  ==========  ============  ============
   Cells                                s (ps/fF)   s c (ps/um)   Reach (um)
   ===================================  ==========  ============  ============
   INVx2, AND2x2, OR2x2, BUFx2          3.2 to 3.3  0.55 to 0.58  39.2 to 40.5
   INVx1, NAND2x1, NOR2x1, AND5x1       6.4 to 6.5  1.11 to 1.13  22.6 to 23.0
   AOI22x1, OAI22x1, AO22x1             6.5 to 6.7  1.12 to 1.16  22.1 to 22.9
   AO32x1, OA332x1                      6.8 to 7.0  1.19 to 1.21  21.2 to 21.7
   SDFHx1 (QN)                          7.8         1.35          19.3
   ===================================  ==========  ============  ============

The flop's weak output sets the grid, at a reach of 19.3 um by Manhattan
distance, and the flop stands in the middle of its cluster. On a grid of
columns at pitch p\ :sub:`x` and rows at pitch p\ :sub:`y`, with a cluster in
the middle of each cell of the grid, no point lies further than
(p\ :sub:`x` + p\ :sub:`y`)/2 from a cluster. Ten columns of 19.21 um and nine
rows of 14.07 um over the core of 192.132 x 126.630 um give 16.6 um, and leave
2.7 um for legalization, which spreads a cluster over two to seven rows, and
for the cells under the shorter SRAMs. Within the SRAM row's height a grid
point would fall on an SRAM, so the two rows of points there are replaced by
one cluster in the middle of each of the five channels and by three columns
spread evenly west of the row. That makes 86 clusters of 18 cells, 1,548 cells
and 164.3 um2, about 1.3% of the standard-cell area. The spare report
(``make spare-report``) measures the distance from every standard cell to the
nearest spare of each kind on each stage's layout and fails if the worst one
costs more than 27.05 ps.

The clusters are created in a stage of their own after the scan stitch
(``flow/7_spare_cells.tcl``), so that neither the scan swap nor the stitch
sees them. A cluster whose point lies inside a unit region joins that
region's group. Detailed placement legalizes them with every other cell and
then fixes them, and no later stage moves them. Every instance and net of a
cluster is named with the prefix ``spare_`` and the cluster's number, and the
project's equivalence job removes them from its copy of the placed netlist by
that prefix.

8.4 Metal-only change of release 1.5 (ECO 2)
--------------------------------------------

Release 1.5 adds ``CULL[3]`` and revision 4 (section 6.4) to release 1.4's
routed layout as a functional ECO in the metal layers alone. No cell is
added, removed, moved or resized. Every cell, place and fill cell of release
1.4 stays, together with the supply wiring on M8 and M9 and the vias V7 and
V8, and only signal wires and vias below M8 change.

The change is made in metal because release 1.4 carries spare cells for it
(section 8.3), and because the pins, the supply straps, the clock tree and
every base layer of release 1.4 then stay as they are. A new layout of the
sources would build the clock trees and the hold repair again and move the
clock arrivals that the neighbors balance against, as release 1.4 did. The
price is that nothing can be resized or buffered. The new wires take their
delay from the setup margin that release 1.4 leaves, a hold repair can use
only the spare buffers, and the new registers stay outside the scan chains.

The RTL patch keeps one register a stage for the new bit, as the other
``CULL`` bits have, and each of the four is carried by a spare flip-flop on
an ungated clock tree. The two ``hclk`` registers take spare flops inside the
AHB slave's region, where the fabric tree is, and the two ``clk`` registers
take spare flops of the core tree. The registers are the following.

.. table:: Registers of ``CULL[3]``

   =========================================================  =====  ============  ==============================  ===========
   Register in the RTL                                        Clock  Stage         Loaded in the RTL               Reset
   =========================================================  =====  ============  ==============================  ===========
   ``u_ahb.cull[3]``                                          hclk   Fabric        On a write to ``CULL``          ``hresetn``
   ``u_ahb.u_commit_send.held_cull[3]``                       hclk   Held copy     On a commit, with the enable    None
                                                                                   of clock gate ``u_held_gate``
   ``u_ahb.u_commit_apply.cull[3]``                           clk    Core capture  While the synchronized request  None
                                                                                   is high, with the enable of
                                                                                   clock gate ``u_capture_gate``
   ``u_ahb.u_commit_apply.active_config.keep_uncovered``      clk    Active bit    When a commit is applied        Core reset
   =========================================================  =====  ============  ==============================  ===========

A spare flop is clocked in every cycle. The patch therefore replaces each
clock gate by spare gates that return the flop's own value to its D input
unless the gate's enable is high, and each synchronous reset by a gate that
holds D low while the reset is asserted. The RTL patch writes the held copy
and the core capture of the bit in the same form: each is a register on the
ungated clock, loaded when the enable of the clock gate that its neighbors
sit behind is high, and not a fourth bit behind that gate. The two forms load
in the same cycles, since a clock gate passes an edge exactly when its enable
is high before it. With a fourth bit behind each gate in the RTL patch, the
project's equivalence job left the first cycle of those two registers
undecided in five runs of 6 to 16 minutes, with and without the checker's
options that read clock gates as enables, skip the first cycle or start
after the resets; in the checker's cycle model the gate's latch is a state
element that powers up free. With the bit written as a register with an
enable, the job proves the ECO's netlist equivalent in 31 seconds
(runs/r17_eco2.rst). These gates are driven from the
enable and reset nets that release 1.4's layout already has, found in the
netlist by the pins that they drive (a clock gate's enable pin, for example),
so each new register loads in exactly the cycles in which its register in
the RTL does.

The keep bit enters the cull where the pixel-center term has slack. It is
ORed into the register that carries the box test's result to the area stage
(``covers_area_q`` in ``pc_cull``), one stage ahead of the cull decision, so
the decision's last gate and its path to the order buffer are unchanged. The
RTL patch makes the change at the same register, so that a
register-by-register proof of the ECO's netlist against the patched RTL pairs
the same registers. ``ID[10:8]`` changes in the read data logic. The patch is
mapped onto the spare kinds of section 8.3 alone, and each gate takes the
nearest free spare of its kind to its loads, with its wire cost estimated
against the budget of 27.05 ps.

The ECO has its own sign-off configuration
(``signoff/pevensey_clip_eco2.toml``), which includes the same locked limits.
Its synthesized netlist is that of the patched RTL, and its design file is
that of the patched copy (``eco/design.json``). It compares the final layout
with release 1.4's final DEF. The ports, the pins and their order, the
outline, the clock tree (its cells, places and sinks) and the base layers
(every cell in its place, fill included) must be kept, and so must the wires
and vias on M8, M9, V7 and V8. The goals below come from the mapped patch and
are fixed before the first ECO run.

.. table:: Goals of the held base

   ===================  =======================================  ===========
   Figure               Goal                                     ECO 2
   ===================  =======================================  ===========
   ``cells_added``      0                                        0
   ``cells_removed``    0                                        0
   ``cells_resized``    0                                        0
   ``cells_moved``      0                                        0
   ``nets_rerouted``    At most the nets whose pins change       56
                        (56)
   ===================  =======================================  ===========

The ECO stage is a script on release 1.4's routed database, and make must
rebuild its result byte for byte. It cuts the used spares' tie wires, joins
their pins, and routes only the nets whose pins changed. While they are
routed, every other net's wiring, the clock nets first, is held as special
wiring, and the new routing is then spliced into the layout, because the
router otherwise moves neighboring wires and clock trunks. The fill is left as
it is. Parasitics, timing and the views are then written from the result, and
the LEF abstract must equal release 1.4's byte for byte.

The constraints are unchanged. Every path from ``hclk`` to ``clk`` already
has its maximum delay of 1.176 ns without clock latency and no hold check
(section 3.3), and that covers the new path from the held bit to the core
capture. A constraint that named a spare would stop the stages before the
spare stage, which read the constraints with strict queries, and any change
to them would change release 1.4's build. The held bit is named only in the
crossing list of the ECO's sign-off configuration, as a qualified crossing in
mode ``func``. Mode ``shift`` has an entry of its own, because there the
spare flops keep their functional D paths while every scan flop shifts, so
the held bit still reaches the core capture, whose select then comes from a
request synchronizer that is on a scan chain.

The four spare flops stay off the scan chains, with SI and SE tied low, and
the chains of section 8.2 are unchanged. They are listed in the ECO's
configuration as non-scan registers. The chains neither load nor observe
their state, so the stuck-at faults of the four registers and of the gates
between them, from the write of ``CULL`` to the keep term in the cull, are
not covered by scan. Only a functional test through the AHB and setup ports
reaches them.

The targets of release 1.4 hold for the ECO's layout. Those that a change in
metal alone can move are given below.

.. table:: Targets of ECO 2

   ==============================  ==============================  ====================  ====================
   Target                          Limit                           Release 1.4 (run 26)  ECO 2
   ==============================  ==============================  ====================  ====================
   Setup at SS, ``func``           At least +54.1 ps               +102.0 ps             +102.0 ps
   Setup at SS, ``shift``          At least +54.1 ps               +786.9 ps             +786.3 ps
   Hold at FF                      At least +10 ps, repaired with  +13.9 ps              +13.9 ps, no
                                   spare buffers only                                    repair
   Every endpoint of both          Each loss over 2 ps listed      Not applicable        32 setup losses
   layouts compared                                                                      listed, none of
                                                                                         hold
   Worst wire to a free spare      Cells beyond 27.05 ps listed    23.9 ps (flop,        44.1 ps (NOR2,
                                                                   17.1 um)              36.3 um); the
                                                                                         cells beyond listed
   LEF abstract                    Equal to release 1.4's          Equal to release      Equal to release
                                                                   1.2's                 1.4's
   ==============================  ==============================  ====================  ====================

Release 1.4's worst hold path at FF (+13.9 ps, 3.9 ps above the limit) lies in
the cull, where the keep bit lands. The [frozen] comparison of the clock tree
covers its cells, places and sinks but not its wires, so every endpoint of
both layouts is compared as well. After the ECO the spare report measures
reach to the free spares only, because a used spare can take no further
change, and it lists the cells that then lie beyond the budget.

8.5 Metal-only change of release 1.6 (ECO 3)
--------------------------------------------

Release 1.6 closes the vertex port on the first edge of a core reset, as
section 3.2 requires, with one spare gate on release 1.5's routed layout. The
ready of the vertex port is a register that the synchronized reset clears, so
on its own it falls one edge after the reset rises. The RTL patch keeps the
register (``ready_register`` in ``pc_vertex_stage``) and drives
``vtx_ready`` and the stage's own accept from it ANDed with the inverse of
the reset, as ``idx_ready`` is driven. ``vtx_ready``, ``idx_ready`` and
``tri_valid`` then fall on the same edge. The stage's idle flag still reads
the register, which equals the masked ready outside reset. ``hreadyout`` needs
no such change, because ``hresetn`` reaches the AHB slave without a
synchronizer and clears its registers on the first edge that samples it,
after which ``hreadyout`` is high as AHB requires.

The mask takes one spare AND2 (``spare_52_and2``, 3.5 um from the inverter
that makes the ready's true polarity). That inverter's output moves to a new
net into the AND2, and the AND2 drives the ready's net, which feeds the
output buffer of ``vtx_ready`` and the accept gate. The reset comes from the
output of the first inverter of the reset tree, one cell from the
synchronizer, because the deeper branches of the tree arrive too late for the
port's 530 ps output budget. The ready register keeps its cell, whose instance
name is still ``u_vertex.vtx_ready$_DFF_P_``. ``eco/eco3/renames.tsv`` gives
it the RTL's new name for the equivalence job.

The ECO has its own sign-off configuration
(``signoff/pevensey_clip_eco3.toml``) with the same locked limits. Its frozen
start is release 1.5's final DEF, and it keeps the same items as ECO 2
(section 8.4). ``ID`` is not changed, so revision 4 reads the same in
releases 1.5 and 1.6.

.. table:: Goals and targets of ECO 3

   ==============================  ==============================  ====================  ====================
   Figure                          Limit or goal                   Release 1.5 (run 30)  Release 1.6 (run 33)
   ==============================  ==============================  ====================  ====================
   ``cells_added``,                0                               0                     0
   ``cells_removed``,
   ``cells_resized``,
   ``cells_moved``
   ``nets_rerouted``               At most the nets whose pins     Not applicable        4 of 4
                                   change (4)
   Setup at SS, ``func``           At least +54.1 ps               +102.0 ps             +102.0 ps
   Setup at SS, ``shift``          At least +54.1 ps               +786.3 ps             +786.3 ps
   Hold at FF                      At least +10 ps                 +13.9 ps              +13.9 ps
   ``vtx_ready`` output setup at   530 ps output delay met         +311.5 ps             +234.1 ps
   SS
   LEF abstract                    Equal to release 1.4's          Equal                 Equal
   ==============================  ==============================  ====================  ====================

Release 1.5's ``vtx_ready`` figure comes from the sign-off's slack check
alone, run on release 1.5's layout of run 33's build (runs/r19_eco3.rst).

9. Budgets
==========

The testbench prints ``FIGURE strip_cycles_per_triangle`` (cycles between the
first and last triangle leaving, divided by the number of triangles less one,
over a strip of at least 1,000 triangles with nothing culled or clipped and
setup always ready) and ``FIGURE clip_one_plane_cycles`` (the worst over the
six planes of the cycles from a triangle's index beat being accepted to its
last beat being accepted by setup, with its vertices already retired and the
block otherwise idle). A near-plane triangle whose outside vertex has a
negative w, and so lies outside every guard-band plane as well, counts as
crossing one plane. The limits are 3.0 and 64.

.. table:: Timing budgets at SS, 0.63 V, 100 C with OCV, hold also at FF

   ===============================================  ==================================
   Item                                             Budget
   ===============================================  ==================================
   Inputs from the abutting neighbors               470 ps input delay
   Outputs to the abutting neighbors                530 ps output delay
   AHB inputs and outputs                           1,250 ps
   Core clock insertion delay and skew              at most 350 ps and 80 ps
   SLVT cells                                       at most 28% of cells
   Static IR drop per rail                          at most 2% (12.6 mV at SS)
   ===============================================  ==================================

After the 470 ps input delay and 35 ps of uncertainty an input has about
640 ps inside the block, and an output about 610 ps after its 530 ps, so every
port register sits next to its pin, and the ready signals are registered.

10. Revisions
=============

The function changed after release 1.0 in release 1.3 and again in release
1.5. Release 1.4 keeps release 1.3's function in a new layout, release 1.5
changes release 1.4's layout in metal alone, and release 1.6 changes release
1.5's layout in metal alone to close the vertex port in reset. The table below
gives the behaviour and the layout of each release. ``ID[15:8]`` reads the
revision.

.. table:: Behaviour and layout by release

   ===========================  ===================  ===================  ===================  ===================  ===================
   Item                         Releases 1.0 to 1.2  Release 1.3          Release 1.4          Release 1.5          Release 1.6
   ===========================  ===================  ===================  ===================  ===================  ===================
   Cull mode 3                  Applied as mode 0    Culls every          Culls every          Culls every          Culls every
                                                     triangle that        triangle that        triangle that        triangle that
                                                     reaches the cull     reaches the cull     reaches the cull     reaches the cull
   ``STATUS[10:9]`` in mode 3   Reads 0              Reads 3              Reads 3              Reads 3              Reads 3
   ``CULL[3]``                  Reads 0, writes      Reads 0, writes      Reads 0, writes      Read-write, reset    As release 1.5
                                ignored              ignored              ignored              0, keeps triangles
                                                                                               whose box holds no
                                                                                               pixel center
                                                                                               (section 6.4), not
                                                                                               shown in
                                                                                               ``STATUS``
   ``vtx_ready`` at a core      Falls one edge       Falls one edge       Falls one edge       Falls one edge       Falls with
   reset                        after ``idx_ready``  after ``idx_ready``  after ``idx_ready``  after ``idx_ready``  ``idx_ready`` and
                                and ``tri_valid``,   and ``tri_valid``,   and ``tri_valid``,   and ``tri_valid``,   ``tri_valid``
                                and a vertex taken   and a vertex taken   and a vertex taken   and a vertex taken   (section 3.2)
                                then is lost         then is lost         then is lost         then is lost
   ``ID``                       0x50430200           0x50430300           0x50430300           0x50430400           0x50430400
                                (revision 2)         (revision 3)         (revision 3)         (revision 4)         (revision 4)
   Layout                       Full layout of the   Release 1.2's        Full layout of the   Release 1.4's        Release 1.5's
                                sources              layout with an ECO   sources              layout with ECO 2    layout with ECO 3
                                                     of nine cells                             in metal alone       in metal alone
                                                                                               (section 8.4)        (section 8.5)
   Spare cells                  None                 None                 86 clusters          86 clusters, of      86 clusters, of
                                                                          (section 8.3)        which ECO 2 uses     which ECO 2 uses 20
                                                                                               four flops and       and ECO 3 one AND2
                                                                                               sixteen gates
   ===========================  ===================  ===================  ===================  ===================  ===================

Release 1.3 (commit f0a7e70) is release 1.2's routed layout with one
functional ECO. At that commit the RTL, flow and bench are still those of
release 1.2, and the change is held as patches in ``eco/``, which its own make
targets apply to a copy of the sources (doc/verification.rst, section 6). The
ECO adds nine cells in filler sites and reroutes 56 nets, 36 of them because
their pins changed. No cell of release 1.2 moves, and the pins, outline, clock
tree and power straps are unchanged. The run record (runs/r13_eco1.rst) gives
the patch cell by cell.

Release 1.4 has the function of release 1.3 in a new layout. The sources now
hold that change in the RTL, the model, the bench and its cases, and the
design file lists the ``cull_all`` run. The whole flow lays them out again in
the outline of section 8, with the pin map of section 8.1, the scan order of
section 8.2 and the spare cell clusters of section 8.3. The ECO stage of
release 1.3 is not used, and its patches and scripts are not part of the
sources from release 1.4 on. Every target of release 1.2 still holds. In
addition, setup at SS must be at least release 1.2's +54.1 ps and hold at FF
at least +10 ps, because a later change made in the metal layers alone can
neither resize nor buffer. Its wires take their delay from the setup margin
that release 1.4 leaves, and its hold repairs can use only the spare buffers.

Release 1.5 is release 1.4's routed layout with ECO 2, which adds ``CULL[3]``
and revision 4 in the metal layers alone (section 8.4). As in release 1.3,
the sources stay those of the release before, so the RTL, model, bench and
cases of the main line are release 1.4's, at revision 3, and make still
builds release 1.4's layout from them. The change is held as patches in
``eco/``. ``make eco-src`` applies them to a copy of the sources under
build/eco/src, whose own design file is ``eco/design.json``, and ``make
eco-synth`` synthesizes the copy. The ports, the pin map and the throughput
of section 9 are those of release 1.4.

Release 1.6 is release 1.5's routed layout with ECO 3, which masks
``vtx_ready`` with the core reset in the metal layers alone (section 8.5).
The sources of the main line stay release 1.4's, and ECO 2's patches stay as
they are. ECO 3's patches in ``eco/eco3/`` apply on top of ECO 2's copy:
``make eco3-src`` builds the copy under build/eco3/src, whose design file is
``eco/eco3/design.json``, and ``make eco3-layout`` edits release 1.5's
layout, which make rebuilds first. The ports, the pin map, ``ID`` and the
throughput of section 9 are those of release 1.5.
