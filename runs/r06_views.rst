.. ===========================================================================
..  r06_views.rst
..  Hand-off views of run 14 and their read-back
.. ===========================================================================

====================================================
Run 14: register file read ports and views read-back
====================================================

Run 14 is the rebuild of e5cf599's layout. The hand-off views were written
from it by ``make views`` and read back by ``make views-check``, both at
THREADS=4, and the sign-off command's timing lists of the same layout were
read beside them. The layout equals run 11's: the sign-off timing reads a
worst setup slack of +42.1 ps at SS and a worst hold slack of +4.3 ps at FF,
and the register file report reads the same worst slack for every read port
as in run 13.

Register file read ports
========================

The report now splits each read port's worst setup path at SS by where the
word comes from. A read takes either an array register
(``u_exec.u_regfile.storage[*]``) or, through the bypass, the result in W of
a lane, the reciprocal or the load port. The bypass paths start at the
write-back registers, ``u_exec.g_lane[k].u_lane.out_value``, ``out_tag``
and ``out_valid`` for lane k, ``u_exec.u_recip.out_*`` and
``u_exec.load_*``, whose enable, index and word select the bypassed word in
``pc_regfile``. Each figure is the worst path ``-from`` those registers
``-to`` the D pins of the port's operand registers.

Every bypass read keeps at least 79.7 ps at SS, and every read through a
lane's bypass at least 82.0 ps, so a read with bypass from both lanes
finishes in one cycle. The array reads keep 425 ps or more. The
worst path of every port still starts at a client's bundle register and
runs through the read index decode, as in run 13. The flow's figures by
source, with the sign-off command's worst slack over the same operand
registers, are these.

.. table:: Register file read ports, worst setup slack at SS (ps), run 14

   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ==============================
   Port  Operand     Any start  Array  Lane 0  Lane 1  Recip.  Load   Sign-off  Sign-off worst path start
   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ==============================
   0     lane 0 a         93.7  484.1   123.8   114.4   116.6  120.2     134.1  reciprocal write-back tag
   1     lane 0 b         98.2  511.1   116.4   100.3    98.6  102.3     112.0  reciprocal write-back tag
   2     lane 0 c         88.3  539.5   115.7   113.9   102.5   95.9     114.8  vertex stage bundle
   3     lane 1 a         89.4  487.6   124.8    95.0   110.9  106.3     107.0  clip engine bundle valid
   4     lane 1 b         94.3  454.8   120.5    98.8   116.0  104.7     120.8  lane 1 write-back valid
   5     lane 1 c         85.4  425.2   154.7   130.6   121.4  111.8     111.9  clip engine bundle
   6     reciprocal       67.6  490.1    90.8    82.0    79.7   89.1      95.2  clip engine reciprocal valid
   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ==============================

The sign-off command keeps one worst path for each endpoint, so only its
worst slack over the same operand registers can be compared, not the split
by source. It reads 14 to 40 ps more slack than the flow. An OpenROAD
session on the flow's own DEF and SPEF read the six ports other than port 0
within 0.5 ps of the flow, and the design's worst setup slack as +28.2 ps
against the flow's +27.9. The gap to the sign-off figures therefore comes from
the sign-off command's own extraction rather than from the timer. Port 0 is
the exception: it reads 93.7 ps in the flow, from a bundle register, and
114.6 ps in that OpenROAD session on the same wires, from lane 1's
write-back.

Views written
=============

``make views`` now also writes the shift mode's SDC, stripped of its driving
cells as the functional one is, and the mean clock arrival at the registers
for each corner. A neighbor meets the port budgets when its registers see the
clock this long after the block's clock pin.

.. table:: Mean clock arrival at the registers from the clock pin (ps), run 14

   =====  =====  =====
   Clock  SS     FF
   =====  =====  =====
   clk    227.2  156.5
   hclk   101.6   68.1
   =====  =====  =====

The views session read the SDC without declaring the clock tree built, so
the functional SDC in the views counted every port budget from the ideal
clock edge, whereas sign-off counts it from the mean arrival. The session now
declares the tree first. The timing models came out the same either way.

.. code-block:: text

   before  set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay [get_ports {haddr[0]}]
   after   set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay
               -reference_pin [get_pins {u_ahb.data_index[4]$_SDFF_PP0_/CLK}] [get_ports {haddr[0]}]

Views read back
===============

A fresh OpenROAD session reads the technology LEF, the RVT cell LEF, the
block's abstract, the corner's RVT register and buffer Liberty and the
block's model for that corner, and a wrapper netlist that is written from
the model. Each of the 469 clocked pins is driven by a register through a
BUFx2, or captured in a register. ``scan_en`` is held at 0 as in the SDC,
and ``htrans[0]``, which the block does not read, has no register. Clocks,
uncertainty, derates and output loads come from the functional SDC in the
views.

The port budgets become register latencies. Each launch register gets the
latency at which its word reaches the block pin exactly the input delay after
the mean clock arrival above, late for setup and early for hold. Each capture
register gets the latency at which a word is required at the pin exactly the
output delay before that arrival. The session measures the arrivals and
required times at zero latency, sets the latencies and stops if any port is
then off its target by more than 0.05 ps. The clocks are propagated, because
an ideal clock takes the model's own clock tree delay out again: with ideal
clocks the first read-back gave ``vtx_valid`` 67.1 ps of setup slack instead
of 274.6.

The same checks of the final layout are taken twice in the flow, with the
full functional SDC and again without the driving cell of the clock pins,
which the views are written without. The difference between layout and
views then splits into four parts.

* The clock pins' driving cell costs the layout 1 to 3 ps at the inputs.
* The SDC counts each budget from one reference register's arrival, late for
  setup and early for hold, where the wrapper counts from the mean. This
  costs the layout up to 21 ps at SS.
* The SDC's driving cell adds its load-dependent delay to the input delay,
  5 to 60 ps at SS, the most on the long wires of ``vtx_data``. The wrapper
  puts the budget at the pin itself.
* The rest lies inside the block or its model.

The ports compared are those with the least setup slack at SS in each group
and direction. Setup at SS and hold at FF are listed below. All four checks of
every port stand in ``build/views_check/ports.rpt``.

.. table:: Port slack of run 14: sign-off, final layout and views (ps)

   ============  ======  ========  ======  =====  ======  =====  =====  ======
   Port          Check   Sign-off  Layout  Views  Clock   Ref.   Input  Inside
   ============  ======  ========  ======  =====  ======  =====  =====  ======
   vtx_valid     setup   257.4     249.9   274.6  -2.6    -17.2  -5.1   0.2
   vtx_valid     hold    31.3      30.4    40.4   -1.1    -11.0  2.1    0.0
   vtx_ready     setup   320.0     285.3   291.6  0.0     -7.3   0.0    1.0
   vtx_ready     hold    116.5     105.4   110.2  0.0     -4.0   0.0    -0.8
   idx_data[1]   setup   432.1     424.3   488.3  -2.6    -17.2  -43.1  -1.1
   idx_data[1]   hold    36.1      40.0    41.2   -1.1    -11.0  10.4   0.5
   idx_ready     setup   234.7     200.7   206.3  0.0     -7.3   0.0    1.7
   idx_ready     hold    103.2     90.1    99.2   0.0     -4.0   0.0    -5.1
   tri_ready     setup   322.7     317.3   353.9  -2.6    -20.2  -13.6  -0.2
   tri_ready     hold    30.7      32.4    39.6   -1.1    -11.0  4.9    0.0
   tri_valid     setup   102.3     69.0    74.1   0.0     -7.3   0.0    2.2
   tri_valid     hold    81.4      74.7    76.1   0.0     2.9    0.0    -4.3
   haddr[10]     setup   728.5     719.9   755.2  -2.9    -8.7   -23.1  -0.6
   haddr[10]     hold    not kept  108.3   105.4  -1.2    -6.8   10.1   0.8
   hrdata[22]    setup   600.6     573.7   594.2  -0.1    -4.9   0.0    -15.5
   hrdata[22]    hold    150.8     145.7   132.7  0.0     -3.1   0.0    16.1
   ============  ======  ========  ======  =====  ======  =====  =====  ======

Setup is at SS and hold at FF. Layout less views equals the sum of the last
four columns. The sign-off figure of an input is the worst among the
endpoints whose kept path starts at that port, and the hold path of
``haddr[10]`` is not kept.

Over the 436 registered ports other than ``rst_n`` and ``hrdata``, the inside
part stays within 7.6 ps at SS and 5.1 ps at FF, except ``scan_out[2]`` at
16.7 ps, so the model stands for the layout. The 32 ``hrdata`` outputs differ
more: at SS the views read up to 17.6 ps more setup slack and up to 31.9 ps
less hold slack than the layout, and at FF up to 16.1 ps less hold slack.
Their model arcs are faster than any path of the layout, and the model marks
exactly these 32 pins with an attribute of its own that OpenROAD does not
read. Reading the SPEF again after the SDC in the views session left the
model unchanged, and the clock pins' driving cell does not explain it. The
cause was not found. The views are pessimistic for hold there, and setup
keeps over 570 ps.

The model's delay arcs carry no derate, so the top must derate the block like
its own cells. Without the derate the views read 26.0 ps more setup slack at
``vtx_ready`` at SS. The model's setup and hold checks at the inputs already
carry the block's derates. The model leaves out the maximum delay on ``rst_n``, which
the top has to set again.

The sign-off command reads 33 to 35 ps more setup slack at SS than the flow
at the compared outputs of the core clock. The worst paths of ``tri_valid``
and ``idx_ready`` start at the core reset synchronizer and cross its buffer
tree, whose nets load up to 39.7 fF at fanouts of 59 and 64. The OpenROAD
session on the flow's wires read ``tri_valid`` at 94.6 ps, against 69.0 in
the flow and 102.3 in sign-off, so most of this gap lies in the flow timer's
delay calculation on those nets. The model inherits the flow's figure there
and is pessimistic by that much.

Pin edges
=========

Every one of the 473 pins of the abstract lies on the edge that the port
table of doc/spec.rst gives it, ``clk`` within 10 um of the south-west
corner. The test in ``tests/test_pin_edges.py`` moves ``tri_valid`` to the
west edge, moves ``clk`` away from its corner and drops ``hresp``, and the
check fails on each:

.. code-block:: text

   tri_valid        1  west                  east          FAIL
     tri_valid: tri_valid on west, not east
   FAIL  pin edges: 1 of 26 ports off their edge

What was run and what was not
=============================

``make views`` took under a minute and ``make views-check`` 78 s. The
sign-off command was not run for this record. The timing lists of its run
on the run 14 layout were copied into ``build/signoff/full/timing/func``.
The OpenROAD session on the flow's DEF and SPEF was run once at SS, and took
4.5 minutes.

The shift mode's SDC is written but not read back in the wrapper, and TT is
not read back. The cause of the ``hrdata`` and ``scan_out[2]`` differences,
and of port 0's gap between the flow and OpenROAD, is open. The abstract was
checked only for its pin edges, and the GDS, netlist and SPEF of the views
were not read back.
