.. ===========================================================================
..  integration.rst
..  Integration notes for the chip
.. ===========================================================================

================================
pevensey-clip integration notes
================================

pevensey-clip is the primitive clipper and culler of the GPU's geometry
pipeline. It is delivered as one flat ASAP7 hard macro, ``pevensey_clip``,
with its ten SRAMs inside. Eight instances sit in the GPU, one per shader
engine, with the vertex shader's output buffer abutting the west edge and
triangle setup abutting the east edge. The core clock ``clk`` runs at 850 MHz
(1.176 ns) and the AHB-Lite fabric clock ``hclk`` at 400 MHz (2.5 ns),
asynchronous to it. The ports, beat formats and register map are specified in
doc/spec.rst and doc/interface.rst. These notes give what the chip needs to
place, supply, clock, constrain and test the block.

Unless a section names another source, the figures of these notes come from
run 26, the layout of commit 504f96a (release 1.4). It lays out the sources
with cull mode 3 again in the frozen outline, places every signal pin from the
pin map of release 1.1, orders the scan chains by clock branch, carries the
hold repair on extracted wires and holds 86 clusters of spare cells
(runs/index.rst, runs/r15_release14.rst, runs/r11_scan_order.rst,
runs/r09_pin_map.rst, runs/r07_hold_eco.rst). Run 26 was judged by ``signoff
run --record`` and the project's own checks on its build.
``scripts/integration_figures.py`` collects their tables from the final DEF,
the LEF abstract and timing models of ``make views``, the flow's reports, the
sign-off report and the reports of ``scripts/integration_timing.tcl``, and
prints them again for any later run (section 10). Figures that rest on the
typical-only SRAM views are estimates (section 9).

1. Outline and pins
===================

1.1 Outline
-----------

The die is a rectangle 1.5 times as wide as it is tall, fixed at RTL freeze
and held by the floorplan for every later run. Its size and the core inside it
are these.

..  figures outline

.. table:: Outline, from the final DEF

   ===========  ====================  ============================================
   Item         Size                  Detail
   ===========  ====================  ============================================
   Die          196.452 x 130.950 um  25725.4 um2, aspect 1.5002
   Core         192.132 x 126.630 um  from (2.160, 2.160) to (194.292, 128.790) um
   Signal pins  473                   236 inputs, 237 outputs
   ===========  ====================  ============================================

1.2 Pins
--------

Every signal pin stands where the pin map of doc/spec.rst, section 8.1, puts
it. The map is fixed for the abutting neighbors from release 1.1 on, and a
later release changes it only with a new map in the specification. It follows
from the outline alone, so a new placement or netlist of the same ports keeps
every pin in place.

The vertex and index ports and ``rst_n`` lie on the west edge on M4, the setup
port on the east edge on M4, and the AHB-Lite port with ``hclk`` in the
western 30% of the north edge on M5. The core clock, the scan enable and the
scan pins lie on the south edge on M5. Each bus stands in index order in one
contiguous run, with its valid and ready pins beside the run's end at the same
pitch. The AHB inputs and outputs form two groups with ``hclk`` between them.
No supply pin is on an edge (section 2). The signal pins of each edge are
summarized below, with positions along the edge from its west or south end.

..  figures pin_edges

.. table:: Pins on each edge

   =====  ====  =====  ==========  =========  ================
   Edge   Pins  Layer  First (um)  Last (um)  Least pitch (um)
   =====  ====  =====  ==========  =========  ================
   west   173   M4     33.036      114.108    0.432
   north  88    M5     4.620       47.340     0.480
   east   194   M4     34.860      90.444     0.288
   south  18    M5     2.172       183.180    2.016
   =====  ====  =====  ==========  =========  ================

The table below is the map as the final layout places it, measured from the
final DEF. ``make views-check`` holds every pin of the LEF abstract, and
``make check-floorplan`` every pin of the placed layout, to the map of the
specification by edge, layer and position within 0.001 um. The column Runs
counts the separate runs that a port's pins form along the edge. The scan pins
form one run a chain, each ``scan_in`` beside its ``scan_out``.

..  figures pins

.. table:: Signal pins of the final DEF by edge, in the form of the pin map, positions of pin centres from the die's south-west corner along the edge

   =========  =====  =====  ====  ==========  =========  ==========  ======  ====================================  ====
   Port       Edge   Layer  Pins  First (um)  Last (um)  Pitch (um)  Tracks  Bit order                             Runs
   =========  =====  =====  ====  ==========  =========  ==========  ======  ====================================  ====
   vtx_data   west   M4     136   33.036      91.356     0.432       9       0 to 135, south to north              1
   vtx_valid  west   M4     1     91.788      91.788     -           -       -                                     1
   vtx_ready  west   M4     1     92.220      92.220     -           -       -                                     1
   rst_n      west   M4     1     93.660      93.660     -           -       -                                     1
   idx_data   west   M4     32    95.100      112.956    0.576       12      0 to 31, south to north               1
   idx_valid  west   M4     1     113.532     113.532    -           -       -                                     1
   idx_ready  west   M4     1     114.108     114.108    -           -       -                                     1
   tri_data   east   M4     192   34.860      89.868     0.288       6       0 to 191, south to north              1
   tri_valid  east   M4     1     90.156      90.156     -           -       -                                     1
   tri_ready  east   M4     1     90.444      90.444     -           -       -                                     1
   hresetn    north  M5     1     4.620       4.620      -           -       -                                     1
   hsel       north  M5     1     5.100       5.100      -           -       -                                     1
   haddr      north  M5     12    5.580       10.860     0.480       10      0 to 11, west to east                 1
   htrans     north  M5     2     11.340      11.820     0.480       10      0 to 1, west to east                  1
   hwrite     north  M5     1     12.300      12.300     -           -       -                                     1
   hsize      north  M5     3     12.780      13.740     0.480       10      0 to 2, west to east                  1
   hwdata     north  M5     32    14.220      29.100     0.480       10      0 to 31, west to east                 1
   hready     north  M5     1     29.580      29.580     -           -       -                                     1
   hclk       north  M5     1     30.540      30.540     -           -       -                                     1
   hreadyout  north  M5     1     31.500      31.500     -           -       -                                     1
   hresp      north  M5     1     31.980      31.980     -           -       -                                     1
   hrdata     north  M5     32    32.460      47.340     0.480       10      0 to 31, west to east                 1
   clk        south  M5     1     2.172       2.172      -           -       -                                     1
   scan_in    south  M5     8     13.164      181.164    24.000      500     7, 0, 1, 2, 3, 4, 5, 6, west to east  8
   scan_out   south  M5     8     15.180      183.180    24.000      500     7, 0, 1, 2, 3, 4, 5, 6, west to east  8
   scan_en    south  M5     1     98.220      98.220     -           -       -                                     1
   =========  =====  =====  ====  ==========  =========  ==========  ======  ====================================  ====

1.3 Clock pins
--------------

``clk`` enters at the south-west corner of the die, where the shader engine's
clock spine ends, and ``hclk`` enters on the north edge between the AHB inputs
and outputs. Their places are these.

..  figures clock_pins

.. table:: Clock pins, centre of the pin shape from the die's south-west corner

   ====  =====  =====  =================
   Pin   Edge   Layer  Location (um)
   ====  =====  =====  =================
   clk   south  M5     (2.172, 0.042)
   hclk  north  M5     (30.540, 130.908)
   ====  =====  =====  =================

1.4 Obstructions
----------------

The LEF abstract that ``make views`` writes obstructs the whole die on every
metal layer from M1 to M9 and on the threshold-voltage layers, as the table
below shows. Nothing of the chip may be placed or routed over the block, and
the block is joined only at its pins.

..  figures obstructions

.. table:: Obstructions of the LEF abstract, layers in the LEF's order (rectangles may overlap)

   ==============================================  ==================  ==========  ==========  ====================================
   Layers                                          Rectangles a layer  Area (um2)  Of the die  Extent (um)
   ==============================================  ==================  ==========  ==========  ====================================
   LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M9  1                   25725.4     100%        (0.000, 0.000) to (196.452, 130.950)
   ==============================================  ==================  ==========  ==========  ====================================

2. Supply
=========

2.1 Supply pins
---------------

The block has one supply, ``VDD``, and its ground, ``VSS``. Its supply pins
are the M9 straps of its grid, which flow/4_power.tcl draws from the settings
in flow/settings.tcl. The straps run north to south across the core, a VSS
strap and a VDD strap 1.0 um apart in every 5.4 um, and every strap is a pin
shape of its net in the DEF and in the LEF. M1 and M2 rails follow the cell
rows every 0.54 um and reach the M9 straps through via stacks. The M9 pitch
puts a VDD and a VSS strap over every SRAM, whose width is 8.36 um, and each
strap joins every M4 supply stripe of the SRAM that it crosses by a stack of
its own. The straps of run 26 are these.

..  figures straps

.. table:: M9 straps of the final DEF, centre lines in x (um)

   ===  ======  =====  =====  =====  =========================  =======  ================  ==========
   Net  Straps  Width  Pitch  First  From the core's west edge  Last     Span in y         Pin shapes
   ===  ======  =====  =====  =====  =========================  =======  ================  ==========
   VDD  36      0.480  5.400  4.640  2.480                      193.640  2.151 to 128.830  36
   VSS  36      0.480  5.400  3.160  1.000                      192.160  2.120 to 128.799  36
   ===  ======  =====  =====  =====  =========================  =======  ================  ==========

The settings that place them follow. The offset is taken from the core's west
edge to the centre of the first VSS strap, and the VDD straps follow each VSS
strap at the given spacing between their edges.

..  figures strap_settings

.. table:: M9 strap settings in flow/settings.tcl (um)

   =========  =====
   Setting    Value
   =========  =====
   m9_width   0.48
   m9_space   1.0
   m9_pitch   5.4
   m9_offset  1.0
   =========  =====

2.2 No strap on M8
------------------

M8 carries no strap. The M2 rails and the SRAMs' M4 supply stripes both run
east to west, the direction of M8. An M8 strap of one net would therefore lie
across the via stacks that the other net needs from M2 or M4 up to M9, and
over an SRAM it would leave the whole SRAM current to the few stacks that land
on it (doc/spec.rst, section 8). With M8 straps over the SRAM row, runs 7 and 8
read 7.34% of static drop on VDD and 8.03% on VSS, and without them run 9 read
1.63% and 1.27% (runs/r05_review_fixes.rst). M8 keeps only short patches
inside the via stacks, as the final DEF shows.

..  figures m8

.. table:: M8 in the final DEF: wires that run as straps, and fill patches inside the M2 and M4 to M9 via stacks

   ===  =========  =======  ==================
   Net  M8 straps  Patches  Longest patch (um)
   ===  =========  =======  ==================
   VDD  0          7849     0.396
   VSS  0          7922     0.396
   ===  =========  =======  ==================

2.3 Connection at the chip level
--------------------------------

The chip's grid joins the block only at its M9 straps. The abstract obstructs
M1 to M9 over the whole die, and the straps end about 2.1 um inside the north
and south edges, so no wire of the chip can meet them at the edge or cross
the block on M8 or M9. The chip must feed every strap from above, either by
vias from straps on the layer above M9 (``Pad`` in the kit's technology LEF,
running east to west) or by bumps placed on the straps. Every strap must be
fed, because the block's drop was computed with each strap held at the supply
along its length: the sign-off command feeds a net over its block pins on
their highest layer.

The drops of the two levels add, so the limit of 2% of the supply per rail
(12.6 mV at SS) is shared between them. The block's share is its own drop in
section 2.4, and the chip's grid from its bumps to the block's straps must
stay within the rest.

2.4 Static IR drop
------------------

The sign-off command computes the static drop at SS on the power of the
bench's strip workload. The figures of run 26 follow.

..  figures ir

.. table:: Static IR drop at SS (estimate), with every M9 strap held at the supply

   ===  =====  ====  =====  ================  =========================================
   Net  Drop   mV    Limit  Left to the chip  Worst node (um)
   ===  =====  ====  =====  ================  =========================================
   VDD  1.63%  10.3  2%     0.37%, 2.3 mV     u_clip.u_poly0.u_macro (112.862, 114.576)
   VSS  1.27%  8.0   2%     0.73%, 4.6 mV     u_clip.u_poly2.u_macro (141.742, 114.576)
   ===  =====  ====  =====  ================  =========================================

The drop assumes more SRAM power than the specification does. The power of
each SRAM is taken from its typical-only view, and the locked limit's
``macro_mw`` adds 1.5 mW to each 128 x 64 and 1.0 mW to each 64 x 64 SRAM on
top of it, where the specification takes 1.5 and 1.0 mW for the whole SRAM.
Both the SRAM power and the drop are therefore estimates, and pessimistic
ones. The power that the drop rests on is given below.

..  figures power

.. table:: Power on the strip workload at SS (mW, estimates): each SRAM's own view and the limit's macro_mw added to it

   ==================  =====  ============  =====  ============
   Cell                Count  View          Added  Taken
   ==================  =====  ============  =====  ============
   fakeregfile_128x64  7      4.71 to 4.74  1.5    6.21 to 6.24
   fakeregfile_64x64   3      4.70 to 4.70  1.0    5.70 to 5.70
   all SRAMs           10     47.17         13.5   60.67
   block                                           79.17
   ==================  =====  ============  =====  ============

3. Clocks
=========

The chip may run each clock at or below its rated frequency (``clk`` 850 MHz,
``hclk`` 400 MHz) as long as the ``hclk`` period stays from one to three
``clk`` periods, as doc/spec.rst, section 3.1, derives. Either clock can be
stopped while the other runs, but not across a reset of the other domain.
``clk`` must run from the assertion of ``hresetn`` until 8 ``hclk`` cycles
after it rises, and ``hclk`` from the assertion of ``rst_n`` until 19 ``clk``
cycles after it rises.

The core clock tree starts at the ``clk`` pin with a root buffer, runs a trunk
on M6 and M7 under a double-width, double-spacing rule along the south edge
to the middle of the execution core, and spreads from there as one balanced
tree over every register and the SRAM clock pins. The clock gates' branches
are built first, so that the rest of the tree is balanced against their delay.
The fabric tree is local to the AHB slave in the north-west corner.

The arrivals below are the late arrival of the rising edge at each clock pin,
propagated from the clock pin on the extracted wires of run 26, with the 5%
derates, in mode ``func``. The port registers are those that a port path
starts or ends at, found from the fan-out of the input ports and the fan-in of
the output ports, so the core reset synchronizer, which gates ``idx_ready``
and ``tri_valid``, counts among them. A neighbor that balances its own port
registers against the block's takes the port-register rows. The rows over
every register count the spare flops of section 12.1 as well. The limits are
an insertion delay of 350 ps and a skew of 80 ps for the core clock at SS over
every register and SRAM clock pin.

..  figures clocks

.. table:: Clock arrival (late, rising edge, derates included) in ps

   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======
   Clock  Clock pins                         Count  SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======
   clk    Vertex port registers              148    258.6   261.0    271.6   13.0     176.6   178.9    186.2   9.6
   clk    Index port registers               35     257.5   265.1    267.7   10.2     175.3   180.5    182.9   7.6
   clk    Setup port registers               196    254.0   255.5    264.4   10.5     173.1   174.8    179.6   6.5
   clk    All port registers                 378    254.0   258.5    271.6   17.6     173.1   176.9    186.2   13.1
   clk    Register file                      1024   257.8   266.2    276.0   18.2     174.4   179.9    188.4   14.0
   clk    FMA lanes                          1368   252.0   262.6    284.7   32.7     171.4   179.5    199.3   28.0
   clk    Every register and SRAM clock pin  13425  247.6   261.9    289.7   42.1     167.2   178.4    199.8   32.6
   hclk   AHB port registers                 395    130.0   132.0    133.9   3.9      82.8    85.3     87.6    4.8
   hclk   Every register                     602    130.0   132.7    135.3   5.3      82.8    85.5     87.6    4.9
   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======

The port budgets count from the mean arrival over all registers of a clock
(section 4.1), so what a neighbor must match is the distance of the block's
port registers from that mean. The sign-off command requires the arrival at
every port register to lie within 5% of its clock's period of that mean. The
sign-off timing of run 26 gives the figures below.

..  figures port_skew

.. table:: Port registers in the sign-off timing of mode func: the mean arrival over all registers, the largest distance of a port register from it, and that register (ps)

   ======  =====  =========  =====  ========  =====  =================================================  ===========
   Corner  Clock  Registers  Mean   Distance  Limit  Farthest register                                  Its arrival
   ======  =====  =========  =====  ========  =====  =================================================  ===========
   SS      clk    390        246.7  7.8       58.8   u_vertex.input_valid$_DFF_P_/CLK                   254.5
   SS      hclk   395        123.2  1.9       125.0  u_ahb.g_viewport[3].value[16]$_SDFF_PP0_/CLK       121.3
   FF      clk    390        169.2  6.7       58.8   u_vertex.input_valid$_DFF_P_/CLK                   175.9
   FF      hclk   395        79.9   2.5       125.0  u_ahb.u_snapshot_receive.counters[66]$_DFF_P_/CLK  77.4
   ======  =====  =========  =====  ========  =====  =================================================  ===========

4. Port timing
==============

4.1 Budgets
-----------

The block was closed against the budgets of the specification, which
signoff/pevensey_clip.limits.toml states and constraints/func.sdc sets. Every
input and output delay counts from the mean clock arrival at the block's
registers, not from the clock pin. The SDC takes each delay
``at_mean_arrival``, which references it to the register whose clock arrival
lies nearest the mean over all registers of that clock, at each corner. An
input budget of 470 ps thus means that the data reaches the pin at most 470
ps after the clock edge reaches the block's registers, on average. The
minimum delays are 0, so every input holds its data until the block's
registers have been clocked. The mean arrivals and the reference registers in
the sign-off timing of run 26 are these.

..  figures references

.. table:: Mean clock arrival at the registers in the sign-off timing of mode func (midway between early and late, ps), and the register whose arrival is nearest to it

   =====  =======  ==================================================  =======  ==================================================
   Clock  SS mean  SS reference pin                                    FF mean  FF reference pin
   =====  =======  ==================================================  =======  ==================================================
   clk    246.7    u_exec.g_lane[1].u_lane.out_tag[5]$_DFF_P_/CLK      169.2    u_vertex.entry_screen_z[1][20]$_DFFE_PP_/CLK
   hclk   123.2    u_ahb.u_snapshot_receive.counters[141]$_DFF_P_/CLK  79.9     u_ahb.u_commit_send.held_viewport[104]$_DFF_P_/CLK
   =====  =======  ==================================================  =======  ==================================================

The SDC also takes the drivers, loads, uncertainty and derates below, which
the limits fix.

.. table:: Drivers, loads and margins of both modes

   ================================  ============================================
   Item                              Value
   ================================  ============================================
   Driver of ``clk`` and ``hclk``    BUFx4_ASAP7_75t_R
   Driver of every other input       BUFx2_ASAP7_75t_R
   Load of every output              4 fF, 10 fF on the AHB outputs
   Clock uncertainty                 35 ps setup, 8 ps hold, both clocks
   Derates                           5% early and late on cells and nets, 10% on
                                     the SRAM macros
   ================================  ============================================

4.2 Slack
---------

The table below gives the budget of each port group in mode ``func`` and its
worst setup and hold slack at SS and FF on the extracted wires of run 26, from
``integration_timing.tcl``. The scan ports keep the budgets of their clock's
neighbors in mode ``func``, so that the chain ends stay timed there. ``rst_n``
is bounded by a maximum delay and has no hold check (section 7).

..  figures ports

.. table:: Port budgets of mode func (ps, from the mean clock arrival) and the worst slack of each group (ps)

   ========================  =====  ==============  ========  ========  ========  ========
   Ports                     Clock  Budget          SS setup  SS hold   FF setup  FF hold
   ========================  =====  ==============  ========  ========  ========  ========
   vtx_valid, vtx_data       clk    input 470       +138.2    +91.7     +375.5    +28.7
   vtx_ready                 clk    output 530      +301.5    +251.7    +469.3    +115.8
   idx_valid, idx_data       clk    input 470       +419.9    +73.4     +543.2    +23.9
   idx_ready                 clk    output 530      +211.7    +284.0    +430.7    +134.2
   tri_ready                 clk    input 470       +266.0    +98.4     +462.1    +34.6
   tri_valid, tri_data       clk    output 530      +190.5    +120.6    +380.1    +53.7
   AHB inputs, hresetn       hclk   input 1250      +732.9    +59.7     +996.3    +21.3
   hreadyout, hresp, hrdata  hclk   output 1250     +579.3    +158.5    +882.9    +70.7
   rst_n                     clk    max delay 1176  +788.7    no check  +938.0    no check
   scan_in[0] to [6]         clk    input 470       +366.1    +52.7     +522.4    +27.1
   scan_out[0] to [6]        clk    output 530      +203.8    +203.9    +409.3    +93.1
   scan_in[7]                hclk   input 1250      +964.3    +136.3    +1098.7   +54.0
   scan_out[7]               hclk   output 1250     +881.3    +271.3    +1060.6   +125.8
   ========================  =====  ==============  ========  ========  ========  ========

The worst setup path of each group at SS runs between the points below.

..  figures port_paths

.. table:: Worst setup path of each port group at SS

   ========================  ==========  ==============================================  ===============================================
   Ports                     Slack (ps)  From                                            To
   ========================  ==========  ==============================================  ===============================================
   vtx_valid, vtx_data       +138.2      vtx_valid                                       u_vertex.input_data[126]$_DFFE_PP_/D
   vtx_ready                 +301.5      u_vertex.vtx_ready$_DFF_P_/QN                   vtx_ready
   idx_valid, idx_data       +419.9      idx_data[12]                                    u_assembler.port_data[12]$_DFF_P_/D
   idx_ready                 +211.7      u_assembler.ready_register$_DFF_P_/QN           idx_ready
   tri_ready                 +266.0      tri_ready                                       u_order.out_data[111]$_DFFE_PP_/D
   tri_valid, tri_data       +190.5      u_reset_sync.q$_DFF_P_/QN                       tri_valid
   AHB inputs, hresetn       +732.9      haddr[10]                                       u_ahb.data_valid$_SDFF_PP0_/D
   hreadyout, hresp, hrdata  +579.3      u_ahb.data_index[0]$_SDFF_PP0_/QN               hrdata[0]
   rst_n                     +788.7      rst_n                                           u_reset_sync.first_stage$_DFF_P_/D
   scan_in[0] to [6]         +366.1      scan_in[1]                                      u_clip.g_slot[1].u_slot.screen_y[21]$_DFF_P_/SI
   scan_out[0] to [6]        +203.8      u_clip.g_slot[1].u_slot.screen_y[6]$_DFF_P_/QN  scan_out[0]
   scan_in[7]                +964.3      scan_in[7]                                      u_ahb.u_commit_send.abandoned[2]$_DFF_P_/SI
   scan_out[7]               +881.3      u_ahb.g_viewport[1].value[28]$_SDFF_PP0_/QN     scan_out[7]
   ========================  ==========  ==============================================  ===============================================

The sign-off command extracts the parasitics afresh, so its timing differs a
little from that of ``integration_timing.tcl``, which reads the flow's SPEF.
The worst slack of the whole block in both is given below.

..  figures agreement

.. table:: Worst slack of the block (ps): the sign-off timing, extracted afresh, and integration_timing.tcl on the flow's SPEF

   =====  ======  =====  ========  ======================
   Mode   Corner  Check  Sign-off  integration_timing.tcl
   =====  ======  =====  ========  ======================
   func   SS      setup  +102.0    +86.1
   func   SS      hold   +31.1     +31.6
   func   FF      setup  +370.1    +375.5
   func   FF      hold   +13.9     +14.6
   shift  SS      setup  +786.9    +789.6
   shift  SS      hold   +31.1     +31.6
   shift  FF      setup  +935.5    +939.0
   shift  FF      hold   +13.9     +14.6
   =====  ======  =====  ========  ======================

5. Resets
=========

5.1 Power-up
------------

At power-up both resets must be asserted together, with both clocks running,
for at least eight ``hclk`` cycles (doc/spec.rst, section 3.2, and
doc/interface.rst, section 5). Every flip-flop that holds state in use is reset
synchronously by its own domain's reset, so the clocks must run while the
resets are asserted. The SRAM contents and the held data of the crossings are
never reset and are never read before they are written, so the block starts
with its defaults whatever state it powered up in. Once both resets have been
asserted together, either can be released first, and each can later be
asserted alone.

``rst_n`` is asynchronous and enters through the two-flop synchronizer
``u_reset_sync``. ``hresetn`` must be deasserted on a rising ``hclk`` edge, as
AHB requires, because it is used directly as the AHB slave's synchronous
reset, timed as an AHB input with 1,250 ps.

5.2 A reset of one domain alone
-------------------------------

What a reset of one domain alone does at the ports is given below, from the
RTL and doc/interface.rst, section 5.

.. table:: A reset of one domain alone, at the ports

   ===========  ===========================================================  ===============================================
   Reset        At its own ports                                             At the other domain's ports
   ===========  ===========================================================  ===============================================
   ``rst_n``    The synchronized reset rises two ``clk`` edges after         The AHB slave keeps answering. ``STATUS[0]``
                ``rst_n`` is first sampled low. ``vtx_ready``,               reads 1 from at most three ``clk`` and three
                ``idx_ready`` and ``tri_valid`` fall with it, so no          ``hclk`` cycles after ``rst_n`` falls, and 0
                vertex or beat is accepted from that edge on. All work in    again from at most three ``clk`` and three
                flight is discarded, and beats already offered on the        ``hclk`` cycles after it rises. It shows any
                setup port are withdrawn. Nothing is accepted or offered     pulse of at least one ``hclk`` period plus two
                until the reset ends.                                        ``clk`` periods, and may miss a shorter one
                                                                             (doc/interface.rst, section 5). The other
                                                                             status fields and the counters keep their last
                                                                             snapshot until the first snapshot after the
                                                                             reset. A commit whose request was raised is
                                                                             applied after the core leaves reset.
   ``hresetn``  From the first ``hclk`` edge at which ``hresetn`` is low,    The core keeps its active configuration and
                ``hreadyout`` is high and ``hresp`` low (OKAY), and no       keeps accepting and sending. A commit already
                register is written. The shadow registers return to their    captured by the core is applied, and one not
                reset values.                                                yet captured is abandoned.
   ===========  ===========================================================  ===============================================

5.3 First transfer after a reset
--------------------------------

After ``rst_n`` rises the core takes two ``clk`` edges for the synchronizer,
then holds its input ports while the configuration loader waits two cycles
and writes the default configuration into registers 0 to 7 of the execution
core, and then registers the ready signals. Counting the first edge that
samples ``rst_n`` high as edge 0, the first transfer on each port can happen
on the edges below. When a commit's request is raised at the release, the core
applies it after the defaults, and holds the input ports again meanwhile.

.. table:: First transfer after the end of each reset

   =====================  ===========  ===================================================================
   Port                   Reset        First transfer
   =====================  ===========  ===================================================================
   Vertex port            ``rst_n``    ``clk`` edge 16 (``vtx_ready`` rises after edge 15), 18.8 ns
   Index port             ``rst_n``    ``clk`` edge 16 (``idx_ready`` rises after edge 15), 18.8 ns
   Setup port             ``rst_n``    ``tri_valid`` rises only for a triangle whose index beat was
                                       accepted after the reset
   AHB-Lite slave         ``hresetn``  The address phase sampled on the first ``hclk`` edge at which
                                       ``hresetn`` is high, answered OKAY in the next cycle
   =====================  ===========  ===================================================================

These edges follow from the RTL and were counted in simulation by ``make
reset-probe``, whose bench (``tests/probes/tb_reset_probe.sv``) offers a
vertex and an index beat in every cycle and releases each reset at several
phases. The probe was run on the RTL of release 1.2, the copy that run 20 was
synthesized from, and was not run again on release 1.4's RTL. That RTL differs
from it only in the decode of cull mode 3 and the value of ``ID``, and no
reset logic changed. On release 1.2's RTL both ready signals were first high
at edge 16, and a vertex and an index beat were taken on that edge, at each of
the 13 releases of ``rst_n``: at power-up, in traffic after each vertex count
modulo eight, and at four phases of a commit. After each of the four releases
during a commit, both input ports were held again for 48 edges while the
commit was applied, and ``COMMIT[0]`` then read 0. The first triangle after
every release came from an index beat taken after it. At each of the 9
releases of ``hresetn``, at power-up, in traffic and at four phases of a
commit, a write in the address phase on the first ``hclk`` edge with
``hresetn`` high was answered OKAY in the next cycle and read back. The counts
that an earlier probe gave in the bench runs ``powerup``, ``reset_core`` and
``reset_fabric`` (20 releases of ``rst_n``, with a transfer on edge 16 at 10
of the 18 in ``reset_core``, and 15 releases of ``hresetn``) are not
reproduced, because that probe was bound into the top-level testbench, which
stays as it is. The bench checks those transfers itself (doc/verification.rst,
section 1).

6. Scan
=======

6.1 Chains
----------

Every flip-flop is a scan flop, and every one is on a chain but the spare
flops of section 12.1. Flops are swapped for their scan versions after the
floorplan (flow/5_scan_swap.tcl) and stitched after global placement
(flow/7_scan_stitch.tcl), into eight chains: chains 0 to 6 on ``clk`` and
chain 7 on ``hclk``, as ``scan_chains`` in flow/settings.tcl sets. Each chain
stays on one clock, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The flops behind each clock gate stand together in
a chain, so a chain crosses from one clock branch to another only once fewer
than the branches it holds (doc/spec.rst, section 8.2). The scan flop has an
inverting output only, so every flop passes its bit inverted, and a chain of
odd length delivers the complement of what was shifted in. The chains of run
26, from the stitch stage's log and the final DEF, are these.

..  figures chains

.. table:: Scan chains, with their clock branches and their pins on the south edge (x in um)

   =====  =====  =====  ========  =========  =======  ========  =============================================
   Chain  Clock  Flops  Branches  Crossings  scan_in  scan_out  Last flop
   =====  =====  =====  ========  =========  =======  ========  =============================================
   0      clk    1903   31        30         37.164   39.180    u_clip.g_slot[1].u_slot.screen_y[6]$_DFF_P_
   1      clk    1904   45        44         61.164   63.180    u_exec.u_regfile.storage[8]$_DFF_P_
   2      clk    1903   25        24         85.164   87.180    u_assembler.u_cull.partial_q[2][5]$_DFFE_PP_
   3      clk    1904   1         0          109.164  111.180   u_assembler.u_queue.entry_tag[6][5]$_DFFE_PP_
   4      clk    1903   1         0          133.164  135.180   u_order.out_data[164]$_DFFE_PP_
   5      clk    1904   1         0          157.164  159.180   u_assembler.clip_slots[15]$_DFFE_PP_
   6      clk    1904   11        10         181.164  183.180   u_exec.g_lane[1].u_lane.e3_tag[7]$_DFF_P_
   7      hclk   596    9         8          13.164   15.180    u_ahb.g_viewport[1].value[28]$_SDFF_PP0_
   all           13921            116
   =====  =====  =====  ========  =========  =======  ========  =============================================

``make signoff`` shifts a pattern through every chain of the final netlist
with ``scan_en`` high (``scripts/scan_shift.py``).

6.2 Shift mode
--------------

In mode ``shift`` (constraints/shift.sdc) both clocks run at 10 ns (100 MHz),
``scan_en`` is held at 1, and every port has budgets of 4,000 ps against the
mean clock arrival. The limits set the shift period at 10 ns. The slack in that
mode follows, with the slack of ``scan_en`` itself described in section 6.3.
The timer passes no clock edge through a clock gate whose test enable is held
at 1, so ``integration_timing.tcl`` holds the scan flops' own enables at 1 in
this mode and leaves the gates' enables free, with the paths from ``scan_en``
taken out, which keeps the gated registers timed.

..  figures shift

.. table:: Slack in mode shift, both clocks at 10 ns, budgets of 4,000 ps on every port (ps)

   ==================================  ========  =======  ========  =======
   Paths                               SS setup  SS hold  FF setup  FF hold
   ==================================  ========  =======  ========  =======
   scan_in[0] to [6]                   +5661.0   +49.7    +5817.3   +26.4
   scan_out[0] to [6]                  +5556.9   +206.9   +5762.3   +93.8
   scan_in[7]                          +5715.7   +137.0   +5847.2   +56.1
   scan_out[7]                         +5629.9   +270.6   +5812.0   +123.7
   scan_en to clk registers and gates  +4708.8   -9.1     +5340.3   -17.0
   Worst of the block                  +789.6    +31.6    +939.0    +14.6
   ==================================  ========  =======  ========  =======

6.3 Scan enable
---------------

``scan_en`` is held by case analysis in both modes, at 0 in ``func`` and at 1
in ``shift``, so no constraint of the block times its switching, and the
timing models carry no arc for it. ``integration_timing.tcl`` times it in mode
``shift`` with the case analysis lifted, against the shift mode's input delay
of 4,000 ps, which gives the row of ``scan_en`` in the table above. Only the
paths to registers and gates on ``clk`` are taken there, because that input
delay is given on ``clk``. The delay of the enable's buffer tree from the pin
to the scan flops and clock gates, the least early one and the most late one,
is given below. The late figure covers every enable on either clock, and the
early one those on ``clk``.

..  figures enable

.. table:: Delay of the scan_en tree from the pin to the enables of the scan flops and clock gates (ps, early and late with derates)

   ======  ==========  ===========  ============  ==========
   Corner  Scan flops  Clock gates  Least, early  Most, late
   ======  ==========  ===========  ============  ==========
   SS      13921       116          41.5          1146.9
   FF      13921       116          18.6          560.2
   ======  ==========  ===========  ============  ==========

The hold slack of ``scan_en`` is negative in run 26 because two scan flops of
the register file take their enable straight from the pin's net. A change of
``scan_en`` at the clock edge, which the shift mode's minimum input delay of 0
allows, would reach them within their hold time. The chip must therefore switch
``scan_en`` while the clocks are stopped, or between two active edges, late
enough after the first for the hold slack above and early enough before the
next for the late delay of the tree. Only the two modes are constrained.
Capture runs in mode ``func`` with ``scan_en`` low, and a launch from the last
shift edge at 850 MHz is not timed.

6.4 Clock gates
---------------

Every clock gate is a ``pc_clock_gate`` around an ICG cell whose test enable
is driven by ``scan_en``, so every gated register is clocked while ``scan_en``
is high. The gates sit on the 32 registers of the register file, the lane
and reciprocal pipelines and their operand registers, the clip engine's
working registers, the AHB shadow registers, and the held and capture
registers of both crossings. The gates of run 26 and the source of their test
enable are these.

..  figures gates

.. table:: Clock gates

   ==================  =====  ========================
   Cell                Gates  Test enable from scan_en
   ==================  =====  ========================
   ICGx4_ASAP7_75t_SL  116    116
   ==================  =====  ========================

7. Crossings and exceptions
===========================

7.1 What the chip constrains
----------------------------

The block has two asynchronous clocks and one asynchronous input. The chip
must treat ``rst_n`` as an asynchronous input. Its path from the chip's reset
source is bounded with ``set_max_delay -ignore_clock_latency`` and has its
hold check removed with ``set_false_path -hold``, as the block does for its
own part, and it is listed as a reset crossing in the chip's sign-off
configuration. Any low pulse that the synchronizer samples resets the core,
even one too short to show in ``STATUS[0]`` (doc/interface.rst, section 5), so
``rst_n`` must be free of glitches. ``hresetn`` is synchronous to ``hclk``. The
crossings inside the block are listed in signoff/pevensey_clip.toml, and a
chip that checks crossings on the flat netlist takes them over.

.. table:: Crossings of the block

   ============  ====================================================  ==========================================
   Scheme        From                                                  Reason
   ============  ====================================================  ==========================================
   reset         ``rst_n`` (mode ``func``)                             Asynchronous, enters through the two-flop
                                                                       synchronizer ``u_reset_sync``
   synchronizer  ``u_ahb.u_commit_send.commit_request``,               Commit request and snapshot acknowledge,
                 ``u_ahb.u_snapshot_receive.snapshot_ack``             ``hclk`` to ``clk``, four-phase handshakes
   synchronizer  ``u_ahb.u_commit_apply.commit_ack``,                  Commit acknowledge and snapshot request,
                 ``u_ahb.u_snapshot_send.snapshot_request``            ``clk`` to ``hclk``, four-phase handshakes
   synchronizer  ``u_reset_sync.q``                                    Core reset status shown on the fabric side
   qualified     ``u_ahb.u_commit_send.held_*`` (viewport, guard,      Held configuration, stable from the commit
                 cull, clear_errors)                                   request until its acknowledge falls
   qualified     ``u_ahb.u_snapshot_send.held_*`` (counters, errors,   Held snapshot, stable from the snapshot
                 status)                                               request until its acknowledge falls
   ============  ====================================================  ==========================================

7.2 Exceptions of the constraints
---------------------------------

Each exception of constraints/func.sdc and constraints/shift.sdc carries its
reason in a comment. They are these.

.. table:: Timing exceptions

   =====================================================  ======  ======================================================  =======================
   Exception                                              Mode    Reason                                                  In the timing models
   =====================================================  ======  ======================================================  =======================
   ``set_case_analysis 0 scan_en``                        func    Scan shift is off in functional mode                    kept
   ``set_case_analysis 1 scan_en``                        shift   Shift mode holds the enable high                        no model of this mode
   ``set_max_delay 1176 -ignore_clock_latency``           both    ``rst_n`` is asynchronous and enters through a          kept
   ``-from rst_n``                                                two-flop synchronizer, so its path is bounded to one
                                                                  functional core period
   ``set_false_path -hold -from rst_n``                   both    No hold check on an asynchronous input                  kept
   ``set_max_delay 1176 -ignore_clock_latency``           both    The commit request passes a two-flop synchronizer and   left out
   ``-from hclk -to clk``                                         the held configuration is stable until the
                                                                  acknowledge falls
   ``set_false_path -hold -from hclk -to clk``            both    No hold check on the commit crossing                    left out
   ``set_max_delay 1176 -ignore_clock_latency``           both    Snapshot request, held counters, commit acknowledge     left out
   ``-from clk -to hclk``                                         and core reset status, bounded like the commit
   ``set_false_path -hold -from clk -to hclk``            both    No hold check on the snapshot crossing                  left out
   =====================================================  ======  ======================================================  =======================

7.3 Exceptions left out of the timing models
--------------------------------------------

The timing models are written by ``write_timing_model``, which leaves out every
exception given with ``-through`` or ``-to`` and warns so in its log. Of the
block's exceptions that drops the four between the clocks, while the two on
``rst_n``, given with ``-from`` alone, stay. The arcs of the models of run 26
are listed below by related clock.

..  figures model_arcs

.. table:: Arcs of the timing models: pins by related clock and arc type

   =====  =============  =========================  ====  ====================================================================
   Model  Related clock  Arc types                  Pins  Ports
   =====  =============  =========================  ====  ====================================================================
   SS     clk            hold_rising, setup_rising  178   idx_data, idx_valid, scan_in, tri_ready, vtx_data, vtx_valid
   SS     clk            rising_edge                202   idx_ready, scan_out, tri_data, tri_valid, vtx_ready
   SS     clk            setup_rising               1     rst_n
   SS     hclk           hold_rising, setup_rising  53    haddr, hready, hresetn, hsel, hsize, htrans, hwdata, hwrite, scan_in
   SS     hclk           rising_edge                35    hrdata, hreadyout, hresp, scan_out
   SS     none           none                       2     htrans, scan_en
   SS     clk and hclk   any                        0     none
   FF     clk            hold_rising, setup_rising  178   idx_data, idx_valid, scan_in, tri_ready, vtx_data, vtx_valid
   FF     clk            rising_edge                202   idx_ready, scan_out, tri_data, tri_valid, vtx_ready
   FF     clk            setup_rising               1     rst_n
   FF     hclk           hold_rising, setup_rising  53    haddr, hready, hresetn, hsel, hsize, htrans, hwdata, hwrite, scan_in
   FF     hclk           rising_edge                35    hrdata, hreadyout, hresp, scan_out
   FF     none           none                       2     htrans, scan_en
   FF     clk and hclk   any                        0     none
   =====  =============  =========================  ====  ====================================================================

No port has arcs to both clocks, so the exceptions that were left out change
no arc: they govern only the crossing paths inside the block, which the
models do not hold. A chip-level run on the models therefore neither sees nor
needs to constrain the block's crossings, and it times ``rst_n`` as a setup arc
to ``clk`` with no hold arc. A chip-level run on the flat netlist with its SPEF
sees every crossing path, and must take the six exceptions on ``rst_n`` and
between the clocks from constraints/func.sdc. Without them it would time the
paths between ``hclk`` and ``clk`` as synchronous and report misses that do not
exist. Clock groups or full false paths would hide those paths as well, but
they remove the bound that the crossings keep at sign-off.

8. Hand-off views
=================

8.1 Views
---------

``make views`` writes the hand-off views of the final layout into
build/views, as flow/13_views.tcl and the Makefile set out. The timing models
are written in one session a corner, because with both corners loaded the
fast model would take the slow clock-to-output delays and hide hold misses at
the chip. They are written with propagated clocks on the flow's extracted
wires, from a copy of the functional SDC without its driving cells, which
would otherwise be counted into every arc from an input.

.. table:: Files that ``make views`` writes

   ===============================  ==========================================================================
   File                             Contents
   ===============================  ==========================================================================
   ``pevensey_clip_SS.lib``         Timing model at SS, 0.63 V, 100 C, mode ``func``
   ``pevensey_clip_FF.lib``         Timing model at FF, mode ``func``
   ``views_func_SS.sdc``,           The SDC of each session without ``set_driving_cell``, the functional
   ``views_func_FF.sdc``,           one for each model and the shift one for the shift constraints
   ``views_shift_SS.sdc``
   ``clock_arrival_SS.rpt``,        Mean clock arrival at the registers from each clock pin
   ``clock_arrival_FF.rpt``
   ``pevensey_clip.lef``            LEF abstract, every occupied layer obstructed (section 1.4)
   ``pevensey_clip_func.sdc``       The functional constraints as the SS session read them
   ``pevensey_clip_shift.sdc``      The shift constraints as the shift session read them
   ``regfile_read_ports.rpt``       Worst read-path slack at SS of each register file read port
   ``pevensey_clip.gds``            GDS of the final layout, standard cells merged, SRAMs as empty cells
   ``pevensey_clip.v``              Final netlist, without tap and filler cells
   ``pevensey_clip.spef``           Parasitics extracted by the flow with the kit's rules
   ===============================  ==========================================================================

The views session marks the clock tree as built before it reads the SDC, so
``pevensey_clip_func.sdc`` states every input and output delay against the
mean clock arrival, as constraints/func.sdc does (section 4.1).

8.2 Views read back
-------------------

``make views-check`` found the 473 signal pins of the LEF abstract of run 26
on their edges and held every one to the pin map of the specification by edge,
layer and centre.

The SS and FF timing models and the LEF abstract of the final layout of run 26
were read back in a fresh OpenROAD session, with the block inside a wrapper of
registers whose latencies put each port exactly at its budget from the block's
mean clock arrival (234.1 ps for clk and 109.9 ps for hclk at SS, 162.1 and
73.9 ps at FF). The port of each group and direction with the least setup
slack is compared below with the final layout and with sign-off. Layout less
views splits into the clock pins' driving cell, which the views leave out, the
SDC's reference register against the mean arrival, the SDC's input driving
cell, and the rest, which lies inside the block or its model. Setup is at SS
and hold at FF. ``make views-check`` ran while run 26's sign-off was still
timing the layout and found no sign-off timing, so the sign-off column comes
from a second run of its comparison step (``views_check/compare_ports.py``) on
the same files after the sign-off had ended.

.. table:: Port slack of run 26: sign-off, final layout and views (ps)

   ============  =====  ========  ======  =====  =====  =====  =====  ======
   Port          Check  Sign-off  Layout  Views  Clock  Ref.   Input  Inside
   ============  =====  ========  ======  =====  =====  =====  =====  ======
   vtx_valid     setup  131.3     136.9   161.8  -2.6   -17.9  -4.6   0.2
   vtx_valid     hold   56.2      54.3    65.2   -1.1   -11.8  1.9    0.1
   vtx_ready     setup  311.4     277.1   282.3  0.0    -7.2   0.0    2.0
   vtx_ready     hold   112.0     100.1   105.0  0.0    -4.1   0.0    -0.8
   idx_data[12]  setup  421.8     419.0   446.3  -2.5   -22.5  -2.6   0.3
   idx_data[12]  hold   38.0      39.1    51.2   -1.1   -11.8  0.9    -0.1
   idx_ready     setup  227.9     187.5   208.8  0.0    -7.2   0.0    -14.1
   idx_ready     hold   128.9     118.4   130.2  0.0    -4.1   0.0    -7.7
   tri_ready     setup  273.0     264.9   287.9  -2.6   -17.9  -2.8   0.3
   tri_ready     hold   32.3      34.5    46.3   -1.0   -11.8  1.1    -0.1
   tri_valid     setup  200.4     166.6   185.6  0.0    -7.2   0.0    -11.8
   tri_valid     hold   94.3      79.9    86.0   0.0    -4.1   0.0    -2.0
   haddr[10]     setup  739.4     728.6   742.3  -3.2   -8.3   -2.3   0.1
   haddr[10]     hold   not kept  80.7    87.0   -1.0   -6.2   0.9    -0.0
   hrdata[0]     setup  594.7     552.3   555.8  -0.6   -5.5   0.0    2.6
   hrdata[0]     hold   114.2     99.5    103.5  0.1    -3.7   0.0    -0.4
   ============  =====  ========  ======  =====  =====  =====  =====  ======

8.3 Register file read ports
----------------------------

The register file's read ports were timed at SS on extracted wires on the
final layout of run 26. Each port's worst setup slack is given for any start
point, from the array registers, and through the write-back bypass of each
lane, the reciprocal and the load port, with the worst slack of run 26's
sign-off over the same operand registers. Every read through a lane's bypass
keeps at least 140.0 ps, so a read with bypass from both lanes finishes in one
cycle.

.. table:: Register file read ports, worst setup slack at SS (ps), run 26

   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ============================
   Port  Operand     Any start  Array  Lane 0  Lane 1  Recip.  Load   Sign-off  Sign-off worst path start
   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ============================
   0     lane 0 a        136.2  465.3   146.1   144.0   136.2  149.2     162.3  reciprocal write-back valid
   1     lane 0 b        144.6  481.1   145.8   170.1   161.8  148.4     167.5  vertex stage bundle
   2     lane 0 c        114.1  469.5   140.0   151.2   156.5  124.8     136.2  vertex stage bundle
   3     lane 1 a        127.4  427.3   144.5   150.0   138.0  136.2     154.6  load port value
   4     lane 1 b        119.3  488.1   159.5   159.8   163.2  131.0     136.4  vertex stage bundle
   5     lane 1 c        116.2  489.8   144.7   144.6   155.2  143.8     138.0  clip engine bundle
   6     reciprocal      111.7  511.1   173.0   154.6   182.7  163.9     137.8  clip engine reciprocal valid
   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ============================

9. What rests on estimates
==========================

The kit's SRAM macros have typical views only, and several figures of these
notes rest on them, as listed below.

.. table:: Figures that are estimates

   ===============================  ==============================================================
   Figure                           Why it is an estimate
   ===============================  ==============================================================
   SRAM timing                      The SRAM Liberty is typical only and serves both SS and FF, with
                                    a derate of 10% in place of 5%. Paths into and out of the SRAMs,
                                    in the block and in the timing models, rest on it.
   Power                            Each SRAM's power comes from its typical view. The total and the
                                    SRAMs' share in section 2.4 are estimates.
   Static IR drop                   Rests on that SRAM power with the limit's ``macro_mw`` added,
                                    more than the specification takes, so it is pessimistic.
   SRAM layout                      The SRAMs have no layout. The GDS holds them as empty cells, and
                                    DRC and LVS see only their pins and obstructions.
   SRAM function                    The kit's SRAM models have the wrong ports, so the SRAM wrappers
                                    use the project's own two-port model (rtl/models/).
   ===============================  ==============================================================

The kit has no sign-off DRC deck. The sign-off command runs the flow's KLayout
deck and fails only on rules that stock blocks do not break. The markers of
the rules that stock blocks break are counted as stock markers and not judged,
and a die of this size is checked on a fifth of its 10 um windows. The
figures of run 26 follow.

..  figures drc

.. table:: DRC of the final GDS in the sign-off run

   =========================  =================
   Item                       Value
   =========================  =================
   Markers judged             0
   Stock markers, not judged  74969 in 16 rules
   Windows checked            56 of 280
   Router violations          0
   Verdict of the run         PASS
   =========================  =================

10. Figures of these notes
==========================

``make integration-figures`` writes every table of these notes again, in
place, from the final layout, the views and the report of ``make signoff``.
It runs ``scripts/integration_timing.tcl`` in four timing sessions, one for
each mode and corner, on the final DEF and SPEF with two threads each, and
then ``scripts/integration_figures.py --update doc/integration.rst``. Each
table follows a comment that names it. The script can also print any table
alone, from the build folder of any run:

.. code-block:: text

   python3 scripts/integration_figures.py --build BUILD ports chains

It stops with ``integration_figures: FAIL`` and names the file and line on a
missing input, a line that it cannot read, or figures that disagree, such as
a count of scan flops in the DEF that differs from the chains.

11. Release 1.3
===============

Release 1.3 is release 1.2's routed layout with ECO 1, which makes cull mode 3
cull every triangle and moves ``ID`` to revision 3 (doc/interface.rst,
section 6). Nine cells were added in filler sites and 56 nets were routed
again; no cell moved (runs/r13_eco1.rst). Its figures are those of release
1.2 (run 20) unless this section says otherwise. Sections 1 to 10 now give
release 1.4's figures. Release 1.2's are given in full by these notes as they
stand at release 1.3's commit (f0a7e70), and the main ones are set beside
release 1.4's in section 12.2.

11.1 Hand-off views
-------------------

The hand-off views of release 1.3 are those of the ECO's layout. ``make
eco-views``, a target of release 1.3's commit, writes them into build/eco/views
with the same scripts as ``make views``, run in a folder whose build/flow is
the ECO's, and ``make eco-views-check`` reads them back as section 8.2
describes. The files are those of section 8.1. In the read-back of the ECO's
views (run 23's layout), no sign-off, layout or view figure of the port
comparison moved by more than 1.1 ps from release 1.2's (run 20).

.. table:: Views of release 1.3 against release 1.2

   ===============================  ==========================================================================
   File                             Against release 1.2
   ===============================  ==========================================================================
   ``pevensey_clip.lef``            Equal, byte for byte (``make eco-views-check`` compares them)
   ``pevensey_clip_func.sdc``,      Equal
   ``pevensey_clip_shift.sdc``
   ``regfile_read_ports.rpt``       Equal
   ``pevensey_clip_SS.lib``,        Written again from the ECO's layout, with the same pins
   ``pevensey_clip_FF.lib``
   ``pevensey_clip.gds``,           Written again from the ECO's layout
   ``pevensey_clip.v``,
   ``pevensey_clip.spef``
   ===============================  ==========================================================================

11.2 What changes for the chip
------------------------------

The pins, the outline, the supply straps, the clock tree and its arrivals,
and the port budgets are those of release 1.2, so a chip floorplan and its
power grid need no change. Software reads revision 3 in ``ID[15:8]`` and must
not program cull mode 3 on a block that reads revision 2, where it culls
nothing. The worst setup slack inside the block at SS falls from +54.1 ps to
+26.1 ps, on the new paths from the applied cull mode to the order buffer.
Hold is unchanged at +10.5 ps at FF.


12. Release 1.4
===============

Release 1.4 has the function of release 1.3 in a new layout. The sources hold
release 1.3's change, and the whole flow lays them out again in the frozen
outline, with the pin map of section 1.2, the scan chains by clock branch of
section 6.1 and clusters of spare cells (doc/spec.rst, sections 8.3 and 10).
No ECO stage is used. Sections 1 to 10 give the figures of release 1.4
(run 26, commit 504f96a), and section 12.2 sets its main figures beside those
of release 1.3.

12.1 Spare cells
----------------

Spare cells are unused gates and flops placed in the layout, so that a later
functional change can be made in the metal layers alone. Release 1.4 carries
86 clusters of them on a grid of ten columns and nine rows over the core.
In the two grid rows that cross the SRAM row, a cluster stands in each of the
five channels between the SRAMs and the rest stand in three columns west of
the SRAMs. doc/spec.rst, section 8.3, derives the mix of a cluster and the pitch of the
grid. The clusters hold the cells below, all RVT.

.. table:: Spare cells of release 1.4

   =================  ========  =====================================================
   Cells              Count     Kinds
   =================  ========  =====================================================
   Gates              1,204     14 a cluster: INVx1, INVx2, NAND2x1, NOR2x1, AND2x2,
                                OR2x2, AOI22x1, OAI22x1, AO22x1, AO32x1, OA332x1,
                                AND5x1 and two BUFx2
   Flip-flops         86        One SDFHx1 a cluster
   Tie cells          258       Three TIELOx1 a cluster
   All                1,548     164.3 um2, about 1.3% of the standard-cell area
   =================  ========  =====================================================

Every instance and net of a cluster is named ``spare_``, the cluster's
number and the kind (``spare_07_nand2``). The clusters are placed after the
scan stitch and fixed at detailed placement, and no later stage moves them.
Every input of a spare gate is held low by a tie cell of its own cluster, and
every output is open. The gates, the tie cells and the tie nets are
dont_touch.

Each spare flop is clocked from the ungated tree near it, ``hclk`` inside the
AHB slave's region and ``clk`` elsewhere, and is a sink of that tree like any
register. Its D, SI and SE are tied low, so it holds 0 after the first clock
edge, and it is clocked in every cycle, so it draws clock power. The layout
has 80 spare flops on ``clk`` and 6 on ``hclk``. On the bench workload at SS
the spare cells draw 69.1 uW, of which 67.5 uW in the flops, or 0.09% of the
block's 79.17 mW (estimates, from the sign-off power report of run 26). A
spare gate with tied inputs draws leakage only.

The spare flops are scan flops by cell but lie on no chain, with SE and SI
tied low, so the chip's scan patterns must treat them as flops without scan.
No output of a spare cell reaches a port or a register, so a scan test covers
none of their faults.

The spare cells add no pin, and the LEF abstract is release 1.2's byte for
byte (section 12.3). The netlist view (``pevensey_clip.v``) holds the spare
instances. A chip-level equivalence check of that netlist against the RTL must
leave them out by their prefix, as the block's own equivalence job does, or
accept them as logic without loads.

A later release made in the metal layers alone, such as release 1.5, keeps
every base layer of release 1.4: the same cells in the same places, fill
included. Only signal metal and vias change, so the chip floorplan, the
block's pins and its supply connection stay as they are, while its netlist,
parasitics, timing models and GDS are written again.

12.2 What changes for the chip
------------------------------

The function of release 1.4 is that of release 1.3. ``ID`` reads revision 3
(0x50430300) and cull mode 3 culls every triangle that reaches the cull, so
software that runs on release 1.3 runs unchanged. The layout is new, so every
view of section 8.1 is written again from it. The views compare with those of
release 1.3 as the table below gives.

.. table:: Views of release 1.4 against release 1.3

   ===============================  ==========================================================================
   File                             Against release 1.3
   ===============================  ==========================================================================
   ``pevensey_clip.lef``            Equal, byte for byte (section 12.3)
   ``pevensey_clip_SS.lib``,        Written again from the new layout, with the same pins
   ``pevensey_clip_FF.lib``
   ``views_func_SS.sdc``,           Equal
   ``views_func_FF.sdc``,
   ``views_shift_SS.sdc``
   ``pevensey_clip_func.sdc``,      The same constraints, with the input and output delays referenced to the
   ``pevensey_clip_shift.sdc``      registers nearest the mean clock arrivals of the new clock tree
   ``clock_arrival_SS.rpt``,        Written again from the new clock tree
   ``clock_arrival_FF.rpt``
   ``regfile_read_ports.rpt``       Written again from the new layout (section 8.3)
   ``pevensey_clip.v``              New netlist, with the spare cells
   ``pevensey_clip.spef``,          Written again from the new layout
   ``pevensey_clip.gds``
   ===============================  ==========================================================================

The outline, the pin map and the M9 straps are set by the outline and the
flow's settings alone, which release 1.4 keeps, so a chip floorplan and its
power grid need no change. The clock trees are built again, so the arrivals
that a neighbor balances against change, and the block's timing with them.
The main figures of both releases are compared below. Those of release 1.4
are run 26's, given in full in sections 1 to 10. Those of release 1.3 come
from the ECO's sign-off (run 23) for setup, hold and power, and are release
1.2's (run 20) wherever the ECO left them (section 11.2).

.. table:: Main figures of release 1.4 against release 1.3

   =================================  =====================  =====================
   Figure                             Release 1.3            Release 1.4
   =================================  =====================  =====================
   Setup at SS, mode ``func``         +26.1 ps               +102.0 ps
   Hold at FF                         +10.5 ps               +13.9 ps
   Mean ``clk`` arrival, SS and FF    248.8 ps, 170.8 ps     246.7 ps, 169.2 ps
   Mean ``hclk`` arrival, SS and FF   115.4 ps, 75.0 ps      123.2 ps, 79.9 ps
   ``clk`` insertion delay and skew   285.9 ps, 35.0 ps      289.7 ps, 42.1 ps
   at SS
   Power, bench workload (estimate)   79.20 mW               79.17 mW
   Static IR drop, VDD and VSS        1.63%, 1.27%           1.63%, 1.27%
   (estimate)                         (release 1.2)
   =================================  =====================  =====================

The mean arrivals are those of the sign-off timing (section 3), and the
insertion delay and skew those of ``make clock-tree`` on the final layout.

12.3 LEF abstract against release 1.2
-------------------------------------

Release 1.3 kept release 1.2's LEF abstract byte for byte. The abstract holds
only the outline, the signal pins, the M9 straps and the obstructions, which
the outline, the pin map and the flow's settings fix. The abstract of release
1.4 was compared byte for byte with release 1.2's, which ``make views`` wrote
from release 1.2's layout, and the two files are equal. Every item of the
abstract is therefore release 1.2's, as the table below gives. ``make
views-check`` passed on the new abstract, with all 473 signal pins on their
edges and held to the pin map of doc/spec.rst, section 8.1.

.. table:: LEF abstract of release 1.4 against release 1.2

   ==================  ==================================================  ===========
   Item                Release 1.2                                         Release 1.4
   ==================  ==================================================  ===========
   Macro               CLASS BLOCK, 196.452 x 130.950 um                   The same
   Signal pins         473 (236 inputs, 237 outputs), one rectangle each   The same
   Pins on M4          367 (172 inputs, 195 outputs), west and east        The same
   Pins on M5          106 (64 inputs, 42 outputs), north and south        The same
   Pin places          The pin map, within 0.001 um                        The same
   Supply pins         VDD and VSS, 36 rectangles each on M9               The same
   Obstructions        LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M9,  The same
                       one rectangle each over the whole die
   ==================  ==================================================  ===========


13. Release 1.5
===============

Release 1.5 is release 1.4's routed layout with ECO 2, which adds
``CULL[3]`` and moves ``ID`` to revision 4 (0x50430400) in the metal layers
alone (doc/spec.rst, section 8.4; doc/interface.rst, revision 4). The change
uses 20 of release 1.4's spare cells, four flops, fifteen gates and a buffer,
and routes again the 56 nets whose pins change. No cell is added, removed,
moved or resized, and every other net keeps its wiring
(runs/r17_eco2.rst). Sections 1 to 10 give release 1.4's figures (run 26);
this section gives what release 1.5 changes.

13.1 Hand-off views
-------------------

``make eco-views`` writes the views of the ECO's layout into build/eco/views
with the scripts of ``make views``, run in a folder whose build/flow is the
ECO's, one timing corner a session, and ``make eco-views-check`` reads them
back as section 8.2 describes and compares the LEF abstract with release
1.4's.

.. table:: Views of release 1.5 against release 1.4

   ===============================  ==========================================================================
   File                             Against release 1.4
   ===============================  ==========================================================================
   ``pevensey_clip.lef``            Equal, byte for byte (``make eco-views-check`` compares them)
   ``pevensey_clip_SS.lib``,        Written again from the ECO's layout, with the same pins, arcs and timing
   ``pevensey_clip_FF.lib``         types
   ``pevensey_clip_func.sdc``,      The same constraints; the ``hclk`` budgets take another register as their
   ``pevensey_clip_shift.sdc``      reference pin, since the mean ``hclk`` arrival moved by 0.1 ps
   ``clock_arrival_SS.rpt``,        ``clk`` 234.1 ps at SS and 162.1 ps at FF, as in release 1.4; ``hclk``
   ``clock_arrival_FF.rpt``         110.0 ps and 74.0 ps, against 109.9 ps and 73.9 ps
   ``regfile_read_ports.rpt``       Within 0.1 ps of release 1.4's, path by path
   ``pevensey_clip.v``              Release 1.4's netlist with the 20 used spares connected
   ``pevensey_clip.spef``,          Written again from the ECO's layout
   ``pevensey_clip.gds``
   ===============================  ==========================================================================

``make eco-views-check`` passed on run 30's layout: all 473 signal pins of
the abstract lie on their edges and at the pin map, the views read back in
the registered wrapper at SS and FF, and the abstract equals release 1.4's.
In the port comparison the largest part inside the block that the views and
the layout disagree on is -16.7 ps of setup at SS (``scan_out[7]``) and
-26.2 ps of hold at SS (``idx_ready``), and the mean over the 468 registered
ports is within 1.0 ps at each check and corner. Of the ports that ECO 2
touches, ``hrdata[3]``, whose read-back now takes the fabric bit, has the
least output setup slack of the AHB outputs at SS in the sign-off of run 30,
+510.7 ps, and +94.0 ps of hold at FF.

13.2 What changes for the chip
------------------------------

Software sees one new bit and a new revision. ``CULL[3]`` is read-write and
resets to 0, and when it is 1 a triangle is not culled for covering no pixel
centre; software must read revision 4 in ``ID[15:8]`` before it sets the
bit, since revision 3 ignores the write. ``STATUS`` does not show the bit.

The pins, the pin map, the outline, the supply straps, the clock trees and
the fill are release 1.4's, and the LEF abstract is release 1.4's byte for
byte, so a chip floorplan and its power grid need no change. The netlist,
parasitics, timing models and GDS are written again. The clock trees' cells
and wires are release 1.4's; the mean ``hclk`` arrival moved by 0.1 ps at
both corners, and the ``clk`` arrival is unchanged to 0.1 ps.

The four spare flops that carry the new registers lie on no scan chain, with
SI and SE tied low, as every spare flop of release 1.4 does. The chip's scan
patterns therefore neither load nor observe the keep bit's registers, and
the stuck-at faults of those registers and of the gates between the write of
``CULL`` and the keep term in the cull are covered only by a functional test
through the AHB and setup ports. The scan chains, their lengths and the scan
pins are release 1.4's.

.. table:: Main figures of release 1.5 against release 1.4

   =================================  =====================  =====================
   Figure                             Release 1.4 (run 26)   Release 1.5 (run 30)
   =================================  =====================  =====================
   Setup at SS, modes func and shift  +102.0 ps, +786.9 ps   +102.0 ps, +786.3 ps
   Hold at FF, TT and SS              +13.9, +21.4, +31.1    The same
                                      ps
   ``clk`` insertion delay and skew   289.7 ps, 42.1 ps      The same
   at SS
   Mean ``clk`` and ``hclk`` arrival  234.1 ps, 109.9 ps     234.1 ps, 110.0 ps
   at SS (views)
   Power, bench workload (estimate)   79.17 mW               79.17 mW
   Static IR drop, VDD and VSS        1.63%, 1.27%           1.63%, 1.27%
   (estimate)
   Hold buffers                       1,990                  The same cells
   Spare gates and flops used         none of 1,290          20 of 1,290
   =================================  =====================  =====================

The sign-off figures are those of run 26 and run 30, and the mean arrivals
those of ``clock_arrival_SS.rpt`` of each release's views, built from the
same commit's sources.

14. Release 1.6
===============

Release 1.6 is release 1.5's routed layout with ECO 3, which masks
``vtx_ready`` with the synchronized core reset in the metal layers alone
(doc/spec.rst, section 8.5). ``vtx_ready``, ``idx_ready`` and ``tri_valid``
now fall on the same ``clk`` edge at a core reset, as section 5.2 gives; in
releases 1.0 to 1.5 ``vtx_ready`` falls one edge later, and a vertex offered
on that edge is accepted and lost. The change uses one spare AND2 and routes
again the four nets whose pins change. No cell is added, removed, moved or
resized, and every other net keeps its wiring (runs/r19_eco3.rst). Sections
1 to 10 give release 1.4's figures (run 26), section 13 what release 1.5
changes, and this section what release 1.6 changes.

14.1 Hand-off views
-------------------

``make eco3-views`` writes the views of ECO 3's layout into build/eco3/views
with the scripts of ``make views``, one timing corner a session, and ``make
eco3-views-check`` reads them back as section 8.2 describes and compares the
LEF abstract with release 1.4's. It passed on run 33's layout: the 473 signal
pins lie on their edges and at the pin map, the views read back in the
registered wrapper at SS and FF, and the abstract equals release 1.4's byte
for byte. The clock arrivals are 234.1 ps and 109.9 ps at SS and 162.1 ps
and 73.9 ps at FF for ``clk`` and ``hclk``.

The timing models change at ``vtx_ready`` alone among the ports. Its output
path now runs from the ready register through the spare AND2 to the output
buffer, and from the reset synchronizer through the first inverter of the
reset tree to the same AND2. Its slack in the sign-off and in the models read
back is given below.

.. table:: ``vtx_ready`` at SS and FF (run 33, ``make eco3-views-check``)

   ==============  ================  ==============  ==============
   Check           Sign-off          Layout's own    Views read
                                     timing          back
   ==============  ================  ==============  ==============
   Setup at SS     +234.1 ps         +208.3 ps       +200.2 ps
   Hold at SS      +291.1 ps         +286.7 ps       +282.6 ps
   Setup at FF     +430.4 ps         +410.1 ps       +412.9 ps
   Hold at FF      +146.7 ps         +135.8 ps       +140.4 ps
   ==============  ================  ==============  ==============

14.2 What changes for the chip
------------------------------

The pins, the pin map, the outline, the supply straps, the clock trees, the
scan chains and the fill are release 1.5's, and the LEF abstract is release
1.4's byte for byte, so a chip floorplan and its power grid need no change.
The netlist, parasitics, timing models and GDS are written again. ``ID``
still reads revision 4, and the registers are those of release 1.5, so
software sees no change. A vertex offered in the first cycle of a core reset
was taken and lost in release 1.5. It now stays with the sender, which sees
``vtx_ready`` low.
