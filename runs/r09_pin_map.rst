.. ===========================================================================
..  r09_pin_map.rst
..  Layout with the fixed pin map
.. ===========================================================================

===================================
Run 18: the layout with the pin map
===================================

Release 1.0 left the place and order of every data pin to the pin placer,
which ordered each bus by where its registers stood. The bits of ``vtx_data``,
``idx_data`` and ``tri_data`` did not follow their index, ``idx_data`` stood in
three runs and ``tri_data`` in two, and ``hwdata`` and ``hrdata`` in 17 and 18
interleaved runs. Since commit 6e60975 the pin stage places every signal pin
from the pin map of doc/spec.rst, section 8.1, by port name, at positions
computed from the die and the track grid of the pin layer. No pin is left to
the pin placer. The RTL, the outline and the limits are those of release 1.0.

Run 18 is the layout of commit f167a7e, built at THREADS=8, judged by
``signoff run signoff/pevensey_clip.toml --record`` and the project's own
checks on that build. It is compared below with run 17, the layout of release
1.0.

1. The pin stage
================

The stage reads nothing of the netlist but the port names. On the netlist of
the RTL freeze (commit d20e9ea, 70,603 cells against 70,976, both counts with
the ten SRAMs) the same stage wrote a PINS section byte for byte equal to that
of run 18, and the placement stages come after it, so a new placement cannot
move a pin. ``make check-floorplan`` held all 473 signal pins of the placed
layout to the map of the specification, and ``make views-check`` all 473 pins
of the LEF abstract, by edge, layer and centre within 0.001 um. Both checks
failed on the pins of release 1.0 (466 pins off the map), and their tests fail
them on two swapped bits of ``tri_data``, on ``idx_data[7]`` moved by one track
and on ``vtx_ready`` exchanged with ``vtx_data[70]``.

2. Port cells pushed away from their pins
=========================================

The first placement with the map was read at the edges before routing. The
port registers of the vertex and setup ports stood next to the edge, as the
map allows, but every port buffer stood on the far side of the region of the
unit behind its pin. The vertex stage's input buffers stood in a column at
x = 40.1 um, the east side of the vertex stage's region, 40 um from their pins
and 37 um from their registers, and the setup port's output buffers at
x = 179.6 um, the west side of the order buffer's region, 17 um from their
pins. The AHB and index buffers stood 44 and 53 um from theirs. Release 1.0
had the same columns. The port buffers are added after global placement and
belong to no unit, so legalization kept them out of the fenced regions and put
each at the nearest free row outside. The tree builder's own buffers are kept
out of the regions in the same way, which is why the regions are removed after
the clock tree.

The fix joins each port buffer, right after it is added, to the group of the
unit region beside its pin (``flow/8_detail_place.tcl``). At global route the
setup slack then read +9.4 ps after repair, the fast-corner hold +3.7 ps, and
4,027 gcell edges exceeded the adjusted capacity by 4,378 tracks.

That placement still showed a column at x = 179.9 um by the east edge. The
inverters between the order buffer's output registers (whose scan flops have
only QN) and ``tri_data`` are left at the top level by synthesis, so they too
belonged to no unit, and stood 16 um from both their register and their pin.
The floorplan stage now joins each top-level cell on a port net whose other
pins all reach one fenced unit to that unit (``flow/1_floorplan.tcl``): the 192
inverters and one AHB output gate. At global route setup then read +16.3 ps,
hold +10.0 ps, and 3,844 edges exceeded the adjusted capacity by 4,170 tracks,
all within their raw capacity. That is the layout of run 18.

.. table:: Distance from each pin to its port cells after detailed placement (um, median and worst)

   ==================  ===================  ===================  ===================
   Port                Buffer, run 17       Buffer, run 18       Register, run 18
   ==================  ===================  ===================  ===================
   ``vtx_data``        40.3, 43.4           2.4, 3.1             3.0 x, 8.6 y; 31.6
   ``tri_data``        17.2, 21.4           2.9, 3.5             5.2 x, 4.5 y; 28.6
   ``idx_data``        49.8, 66.2           2.3, 2.5             54.0 x, 10.3 y
   ``hwdata``          32.7, 41.2           2.5, 2.6             9.9 x, 21.4 y
   ==================  ===================  ===================  ===================

The distances are those of ``make port-cells`` (``scripts/port_cells.py``) on
the DEF after detailed placement of each run. A buffer's is the Manhattan
distance from its pin to the cell's origin. The registers column gives the
median distance of the register's origin from the pin in x and y, and for the
west and east edges the worst distance along the edge. Where a bit feeds
several registers, as 31 of the 32 ``hwdata`` bits do, the nearest counts. The
vertex stage's input registers stand a median of 3.0 um from the edge, and
9.6 um at most, but up to 31.6 um along it from their pin, because each
register also feeds the vertex transform, which pulls it to the middle of its
field. The index registers stand in the assembler, east of the AHB slave, as
in release 1.0. Neither is a hot spot: no gcell edge within 10 um of the west
edge is over its adjusted capacity, four tracks are over within 10 um of the
east edge (nine in run 17), and the strip of the north edge above the AHB
slave went from 226 tracks over to one. The tightest gcells lie on the east
side of the vertex stage's region (x = 37.6 um), where the stage's results
cross its fence, as run 17's lay at the region's north-east corner.

The port cells after detailed placement are shown below, on the west edge
(x = 0 to 46 um, y = 26 to 120 um) and on the east edge (the last 46 um of
the die, y = 26 to 100 um). The vertex port's cells are cyan, the index
port's magenta, the setup port's red and ``rst_n``'s purple. The pictures are
drawn by ``make edge-pictures`` from the placement of run 18.

.. figure:: ../doc/images/edge_west.png
   :alt: Port cells beside the west pins after detailed placement

   West edge, run 18

.. figure:: ../doc/images/edge_east.png
   :alt: Port cells beside the east pins after detailed placement

   East edge, run 18

3. Before and after
===================

The table compares run 18 with run 17, the layout of release 1.0. Port
groups take the worst of their ports in mode ``func`` (vertex: ``vtx_valid``,
``vtx_data``, ``vtx_ready``; index: ``idx_valid``, ``idx_data``,
``idx_ready``; setup: ``tri_valid``, ``tri_data``, ``tri_ready``; AHB: the
AHB inputs, ``hresetn`` and the AHB outputs), from ``integration_timing.tcl``
on the flow's extracted wires (run 16 for release 1.0, which run 17 rebuilt
exactly). The block's worst slack is the sign-off command's.

.. table:: Run 17 (release 1.0) against run 18 (pin map)

   ==============================================  ==================  ==================
   Figure                                          Run 17              Run 18
   ==============================================  ==================  ==================
   Vertex port, setup at SS, hold at FF (ps)       +250.8, +19.9       +140.5, +20.0
   Index port, setup at SS, hold at FF (ps)        +226.3, +20.4       +316.6, +21.9
   Setup port, setup at SS, hold at FF (ps)        +93.4, +32.4        +225.7, +21.1
   AHB port, setup at SS, hold at FF (ps)          +587.6, +23.0       +533.8, +17.6
   Block, func: setup at SS, hold at FF (ps)       +42.0, +13.8        +33.9, +13.4
   Block, shift: setup at SS, hold at FF (ps)      +813.2, +13.8       +817.9, +13.4
   Hold buffers before routing (tree, route)       1,373 + 1,517       1,430 + 1,670
   Hold buffers of the repair after routing        1,182               1,184
   Global route: edges over adjusted capacity      4,110 (4,575)       3,844 (4,170)
   (tracks), edges short of raw capacity           0                   0
   Wire length, sign-off (um)                      774,545             757,509
   Power, sign-off (mW, estimate)                  79.38               79.40
   ==============================================  ==================  ==================

The vertex port lost 110 ps of setup slack and keeps 140 ps. Its worst path
now runs from ``vtx_valid``, which the map puts beside the north end of the
run, through the enable of all 136 input registers to ``input_data[33]`` at
the south end, 59 um away. The setup port gained 132 ps, because its output
inverters and buffers no longer stand on the far side of the order buffer's
region. The block's setup slack fell by 8.1 ps. Its worst path at sign-off runs
inside the clip engine, from ``inside_plane[0]`` to ``bundle_lane_ops[89]``,
which no pin touches, the same kind of path as the worst of release 1.0
(``runs/r07_hold_eco.rst``, section 4); the whole placement moved with the
pins. Wire length fell by 2.2%.

The hold slack of ``scan_en``, which both modes hold by case analysis and
which is timed only with the case lifted (doc/integration.rst, section 6.3),
went from -28.9 to -48.8 ps at SS and from -22.3 to -34.0 ps at FF. Both
runs' worst endpoint is the scan enable of a register file flop
(``storage[292]`` before, ``storage[105]`` now), which hangs on the port
buffer's net. The cause of the change was not traced. The chip must still switch ``scan_en`` with the
clocks stopped or between active edges.

4. What was not checked
=======================

The per-group slacks are those of ``integration_timing.tcl`` on the flow's
extracted wires, as in doc/integration.rst, section 4.2, and the whole-block
slacks those of the sign-off command. The port cells' places were measured on
the DEF after detailed placement by ``make port-cells``, with
``RECORDS_FLOW_DIR`` set to each run's flow folder. How the neighbors' own
port registers stand against the new pins is outside this block and was not
checked.
