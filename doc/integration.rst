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
run 20, the layout of commit 011aa6e, which places every signal pin from the
pin map of release 1.1, orders the scan chains by clock branch and carries the
hold repair on extracted wires (runs/index.rst, runs/r11_scan_order.rst,
runs/r09_pin_map.rst, runs/r07_hold_eco.rst). Run 20 was judged by ``signoff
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
its own. The straps of run 20 are these.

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
bench's strip workload. The figures of run 20 follow.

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
   block                                           79.23
   ==================  =====  ============  =====  ============

3. Clocks
=========

The core clock tree starts at the ``clk`` pin with a root buffer, runs a trunk
on M6 and M7 under a double-width, double-spacing rule along the south edge
to the middle of the execution core, and spreads from there as one balanced
tree over every register and the SRAM clock pins. The clock gates' branches
are built first, so that the rest of the tree is balanced against their delay.
The fabric tree is local to the AHB slave in the north-west corner.

The arrivals below are the late arrival of the rising edge at each clock pin,
propagated from the clock pin on the extracted wires of run 20, with the 5%
derates, in mode ``func``. The port registers are those that a port path
starts or ends at, found from the fan-out of the input ports and the fan-in of
the output ports, so the core reset synchronizer, which gates ``idx_ready``
and ``tri_valid``, counts among them. A neighbor that balances its own port
registers against the block's takes the port-register rows. The limits are an
insertion delay of 350 ps and a skew of 80 ps for the core clock at SS over
every register and SRAM clock pin.

..  figures clocks

.. table:: Clock arrival (late, rising edge, derates included) in ps

   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======
   Clock  Clock pins                         Count  SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======
   clk    Vertex port registers              148    255.2   261.0    263.1   7.9      175.9   179.2    180.9   5.0
   clk    Index port registers               35     256.1   258.1    259.6   3.5      174.6   176.6    178.0   3.5
   clk    Setup port registers               196    255.9   258.2    263.3   7.4      176.3   178.1    181.3   4.9
   clk    All port registers                 378    255.2   259.3    263.3   8.1      174.6   178.4    181.3   6.7
   clk    Register file                      1024   262.0   273.3    285.1   23.1     176.0   185.3    198.2   22.3
   clk    FMA lanes                          1368   260.0   272.6    285.6   25.6     176.3   184.8    195.4   19.1
   clk    Every register and SRAM clock pin  13345  250.9   263.7    285.8   34.9     171.2   179.8    199.9   28.7
   hclk   AHB port registers                 395    122.8   125.4    130.2   7.4      78.6    81.4     84.1    5.5
   hclk   Every register                     596    121.3   124.5    130.2   8.9      77.5    80.5     84.1    6.6
   =====  =================================  =====  ======  =======  ======  =======  ======  =======  ======  =======

The port budgets count from the mean arrival over all registers of a clock
(section 4.1), so what a neighbor must match is the distance of the block's
port registers from that mean. The sign-off command requires the arrival at
every port register to lie within 5% of its clock's period of that mean. The
sign-off timing of run 20 gives the figures below.

..  figures port_skew

.. table:: Port registers in the sign-off timing of mode func: the mean arrival over all registers, the largest distance of a port register from it, and that register (ps)

   ======  =====  =========  =====  ========  =====  ============================================  ===========
   Corner  Clock  Registers  Mean   Distance  Limit  Farthest register                             Its arrival
   ======  =====  =========  =====  ========  =====  ============================================  ===========
   SS      clk    392        248.8  20.2      58.8   u_exec.u_regfile.storage[281]$_DFF_P_/CLK     269.0
   SS      hclk   395        115.4  5.4       125.0  u_ahb.g_viewport[1].value[0]$_SDFF_PP0_/CLK   120.7
   FF      clk    392        170.8  16.2      58.8   u_exec.u_regfile.storage[281]$_DFF_P_/CLK     187.0
   FF      hclk   395        75.0   3.4       125.0  u_ahb.g_viewport[1].value[25]$_SDFF_PP0_/CLK  78.5
   ======  =====  =========  =====  ========  =====  ============================================  ===========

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
the sign-off timing of run 20 are these.

..  figures references

.. table:: Mean clock arrival at the registers in the sign-off timing of mode func (midway between early and late, ps), and the register whose arrival is nearest to it

   =====  =======  =================================================  =======  ==================================================
   Clock  SS mean  SS reference pin                                   FF mean  FF reference pin
   =====  =======  =================================================  =======  ==================================================
   clk    248.8    u_vertex.retire_pointer[0]$_DFFE_PP_/CLK           170.8    u_assembler.buffer[1][140]$_DFFE_PP_/CLK
   hclk   115.4    u_ahb.u_snapshot_receive.counters[18]$_DFF_P_/CLK  75.0     u_ahb.u_snapshot_receive.counters[104]$_DFF_P_/CLK
   =====  =======  =================================================  =======  ==================================================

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
worst setup and hold slack at SS and FF on the extracted wires of run 20, from
``integration_timing.tcl``. The scan ports keep the budgets of their clock's
neighbors in mode ``func``, so that the chain ends stay timed there. ``rst_n``
is bounded by a maximum delay and has no hold check (section 7).

..  figures ports

.. table:: Port budgets of mode func (ps, from the mean clock arrival) and the worst slack of each group (ps)

   ========================  =====  ==============  ========  ========  ========  ========
   Ports                     Clock  Budget          SS setup  SS hold   FF setup  FF hold
   ========================  =====  ==============  ========  ========  ========  ========
   vtx_valid, vtx_data       clk    input 470       +144.5    +86.7     +395.4    +24.2
   vtx_ready                 clk    output 530      +330.1    +238.8    +477.2    +108.4
   idx_valid, idx_data       clk    input 470       +408.7    +79.9     +536.5    +28.7
   idx_ready                 clk    output 530      +184.9    +236.3    +379.2    +110.5
   tri_ready                 clk    input 470       +219.9    +105.0    +440.3    +38.8
   tri_valid, tri_data       clk    output 530      +243.8    +103.9    +406.4    +48.6
   AHB inputs, hresetn       hclk   input 1250      +751.1    +61.3     +1002.4   +25.6
   hreadyout, hresp, hrdata  hclk   output 1250     +645.5    +126.8    +910.4    +61.0
   rst_n                     clk    max delay 1176  +822.4    no check  +946.0    no check
   scan_in[0] to [6]         clk    input 470       +326.6    +98.1     +488.0    +37.8
   scan_out[0] to [6]        clk    output 530      +216.6    +167.2    +409.0    +77.1
   scan_in[7]                hclk   input 1250      +1015.8   +86.7     +1119.8   +37.7
   scan_out[7]               hclk   output 1250     +887.9    +274.2    +1064.0   +124.0
   ========================  =====  ==============  ========  ========  ========  ========

The worst setup path of each group at SS runs between the points below.

..  figures port_paths

.. table:: Worst setup path of each port group at SS

   ========================  ==========  ================================================  ================================================
   Ports                     Slack (ps)  From                                              To
   ========================  ==========  ================================================  ================================================
   vtx_valid, vtx_data       +144.5      vtx_valid                                         u_vertex.input_data[65]$_DFFE_PP_/D
   vtx_ready                 +330.1      u_vertex.vtx_ready$_DFF_P_/QN                     vtx_ready
   idx_valid, idx_data       +408.7      idx_valid                                         u_assembler.port_valid$_DFF_P_/D
   idx_ready                 +184.9      u_reset_sync.q$_DFF_P_/QN                         idx_ready
   tri_ready                 +219.9      tri_ready                                         u_order.out_data[30]$_DFFE_PP_/D
   tri_valid, tri_data       +243.8      u_reset_sync.q$_DFF_P_/QN                         tri_valid
   AHB inputs, hresetn       +751.1      haddr[10]                                         u_ahb.data_valid$_SDFF_PP0_/D
   hreadyout, hresp, hrdata  +645.5      u_ahb.data_index[0]$_SDFF_PP0_/QN                 hrdata[0]
   rst_n                     +822.4      rst_n                                             u_reset_sync.first_stage$_DFF_P_/D
   scan_in[0] to [6]         +326.6      scan_in[6]                                        u_ahb.u_commit_apply.config_load[8]$_DFFE_PP_/SI
   scan_out[0] to [6]        +216.6      u_exec.g_lane[1].u_lane.e3_tag[9]$_DFF_P_/QN      scan_out[6]
   scan_in[7]                +1015.8     scan_in[7]                                        u_ahb.g_viewport[3].value[9]$_SDFF_PP0_/SI
   scan_out[7]               +887.9      u_ahb.u_snapshot_receive.counters[84]$_DFF_P_/QN  scan_out[7]
   ========================  ==========  ================================================  ================================================

The sign-off command extracts the parasitics afresh, so its timing differs a
little from that of ``integration_timing.tcl``, which reads the flow's SPEF.
The worst slack of the whole block in both is given below.

..  figures agreement

.. table:: Worst slack of the block (ps): the sign-off timing, extracted afresh, and integration_timing.tcl on the flow's SPEF

   =====  ======  =====  ========  ======================
   Mode   Corner  Check  Sign-off  integration_timing.tcl
   =====  ======  =====  ========  ======================
   func   SS      setup  +54.1     +42.6
   func   SS      hold   +29.0     +29.3
   func   FF      setup  +384.2    +379.2
   func   FF      hold   +10.5     +11.0
   shift  SS      setup  +767.3    +761.7
   shift  SS      hold   +29.0     +29.3
   shift  FF      setup  +942.4    +947.8
   shift  FF      hold   +10.5     +11.0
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
                ``rst_n`` is first sampled low. ``idx_ready`` and            reads 1 within a few ``hclk`` cycles, and the
                ``tri_valid`` fall with it, and ``vtx_ready`` falls one      other status fields and the counters keep
                edge later. A vertex taken on that edge, and all other       their last snapshot until the core is out of
                work in flight, is discarded, and beats already offered      reset. A commit whose request was raised is
                on the setup port are withdrawn. Nothing is accepted or      applied after the core leaves reset.
                offered until the reset ends.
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
phases. On the RTL of release 1.2, the copy that run 20 was synthesized from,
both ready signals were first high at edge 16, and a vertex and an index beat
were taken on that edge, at each of the 13 releases of ``rst_n``: at power-up,
in traffic after each vertex count modulo eight, and at four phases of a
commit. After each of the four releases during a commit, both input ports were
held again for 48 edges while the commit was applied, and ``COMMIT[0]`` then
read 0. The first triangle after every release came from an index beat taken
after it. At each of the 9 releases of ``hresetn``, at power-up, in traffic
and at four phases of a commit, a write in the address phase on the first
``hclk`` edge with ``hresetn`` high was answered OKAY in the next cycle and
read back. The counts that an earlier probe gave in the bench runs
``powerup``, ``reset_core`` and ``reset_fabric`` (20 releases of ``rst_n``,
with a transfer on edge 16 at 10 of the 18 in ``reset_core``, and 15 releases
of ``hresetn``) are not reproduced, because that probe was bound into the
top-level testbench, which stays as it is. The bench checks those transfers
itself (doc/verification.rst, section 1).

6. Scan
=======

6.1 Chains
----------

Every flip-flop is a scan flop. Flops are swapped for their scan versions
after the floorplan (flow/5_scan_swap.tcl) and stitched after global
placement (flow/7_scan_stitch.tcl), into eight chains: chains 0 to 6 on
``clk`` and chain 7 on ``hclk``, as ``scan_chains`` in flow/settings.tcl sets.
Each chain stays on one clock, so no lockup latch is needed, and no chain ends
on a synchronizer's first stage. The flops behind each clock gate stand
together in a chain, so a chain crosses from one clock branch to another only
once fewer than the branches it holds (doc/spec.rst, section 8.2). The scan
flop has an inverting output only, so every flop passes its bit inverted, and
a chain of odd length delivers the complement of what was shifted in. The
chains of run 20, from the stitch stage's log and the final DEF, are these.

..  figures chains

.. table:: Scan chains, with their clock branches and their pins on the south edge (x in um)

   =====  =====  =====  ========  =========  =======  ========  =============================================
   Chain  Clock  Flops  Branches  Crossings  scan_in  scan_out  Last flop
   =====  =====  =====  ========  =========  =======  ========  =============================================
   0      clk    1903   28        27         37.164   39.180    u_clip.g_buffer[2].g_pair[1].pair[25]$_DFF_P_
   1      clk    1904   44        43         61.164   63.180    u_exec.recip_tag[12]$_DFF_P_
   2      clk    1903   34        33         85.164   87.180    u_assembler.u_cull.partial_q[3][33]$_DFFE_PP_
   3      clk    1904   1         0          109.164  111.180   u_clip.original_outside[8]$_DFFE_PP_
   4      clk    1903   1         0          133.164  135.180   u_assembler.writer_entry[3]$_DFFE_PP_
   5      clk    1904   1         0          157.164  159.180   u_ahb.u_commit_apply.load_count[3]$_DFFE_PP_
   6      clk    1904   6         5          181.164  183.180   u_exec.g_lane[1].u_lane.e3_tag[9]$_DFF_P_
   7      hclk   596    9         8          13.164   15.180    u_ahb.u_snapshot_receive.counters[84]$_DFF_P_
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
   scan_in[0] to [6]                   +5624.9   +94.0    +5783.8   +35.7
   scan_out[0] to [6]                  +5566.4   +171.4   +5761.2   +79.2
   scan_in[7]                          +5765.7   +86.7    +5867.2   +40.9
   scan_out[7]                         +5637.9   +274.2   +5816.6   +120.8
   scan_en to clk registers and gates  +4328.2   -57.8    +5121.4   -38.4
   Worst of the block                  +761.7    +29.3    +947.8    +11.0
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
   SS      13921       116          8.5           1494.3
   FF      13921       116          4.8           751.4
   ======  ==========  ===========  ============  ==========

The hold slack of ``scan_en`` is negative in run 20 because a scan flop of
the register file takes its enable straight from the pin's net. A change of
``scan_en`` at the clock edge, which the shift mode's minimum input delay of 0
allows, would reach that flop within its hold time. The chip must therefore switch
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
registers of both crossings. The gates of run 20 and the source of their test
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
configuration. Any low pulse that the synchronizer samples resets the core, so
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
``rst_n``, given with ``-from`` alone, stay. The arcs of the models of run 20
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
   ``views_SS.sdc``,                The functional SDC without ``set_driving_cell``, as each model was
   ``views_FF.sdc``                 written from
   ``pevensey_clip.lef``            LEF abstract, every occupied layer obstructed (section 1.4)
   ``pevensey_clip_func.sdc``       The functional constraints as the SS session read them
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

``make views-check`` found the 473 signal pins of the LEF abstract of run 20
on their edges and held every one to the pin map of the specification by edge,
layer and centre.

The SS and FF timing models and the LEF abstract of the final layout of
run 20 were read back in a fresh OpenROAD session, with the block
inside a wrapper of registers whose latencies put each port exactly at its
budget from the block's mean clock arrival (234.6 ps for clk and 101.8 ps for
hclk at SS, 163.0 and 68.9 ps at FF). The port of each group and direction
with the least setup slack is compared below with the final layout and with
sign-off. Layout less views splits into the clock pins' driving cell, which
the views leave out, the SDC's reference register against the mean arrival,
the SDC's input driving cell, and the rest, which lies inside the block or
its model. Setup is at SS and hold at FF.

.. table:: Port slack of run 20: sign-off, final layout and views (ps)

   =========  =====  ========  ======  =====  =====  =====  =====  ======
   Port       Check  Sign-off  Layout  Views  Clock  Ref.   Input  Inside
   =========  =====  ========  ======  =====  =====  =====  =====  ======
   vtx_valid  setup  149.6     144.2   171.0  -2.6   -17.7  -6.5   -0.0
   vtx_valid  hold   77.6      55.1    66.6   -1.1   -13.3  2.9    0.0
   vtx_ready  setup  337.1     312.7   311.9  0.0    0.5    0.0    0.3
   vtx_ready  hold   106.0     91.9    98.5   0.0    -5.0   0.0    -1.6
   idx_valid  setup  413.2     408.7   435.9  -2.6   -22.3  -2.6   0.3
   idx_valid  hold   44.3      45.8    58.5   -1.1   -12.5  0.9    -0.0
   idx_ready  setup  195.1     167.8   174.4  0.0    0.5    0.0    -7.1
   idx_ready  hold   106.9     93.9    105.2  0.0    -5.0   0.0    -6.3
   tri_ready  setup  226.5     219.6   242.1  -2.6   -17.7  -2.5   0.3
   tri_ready  hold   36.4      37.9    51.3   -1.1   -13.2  1.0    -0.1
   tri_valid  setup  247.1     226.7   243.3  0.0    0.5    0.0    -17.1
   tri_valid  hold   76.1      59.6    69.2   0.0    -5.0   0.0    -4.6
   haddr[10]  setup  758.1     747.4   760.2  -2.8   -7.5   -2.7   0.2
   haddr[10]  hold   not kept  77.6    83.5   -1.2   -6.0   1.2    0.1
   hrdata[0]  setup  657.7     637.0   632.7  0.0    4.2    0.0    0.1
   hrdata[0]  hold   108.9     97.7    105.5  0.0    -3.4   0.0    -4.4
   =========  =====  ========  ======  =====  =====  =====  =====  ======

8.3 Register file read ports
----------------------------

The register file's read ports were timed at SS on extracted wires on the
final layout of run 20. Each port's worst setup slack is given
for any start point, from the array registers, and through the write-back
bypass of each lane, the reciprocal and the load port, with the sign-off
command's worst slack over the same operand registers. Every read through a
lane's bypass keeps at least 79.9 ps, so a read with bypass from both lanes
finishes in one cycle.

.. table:: Register file read ports, worst setup slack at SS (ps), run 20

   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ============================
   Port  Operand     Any start  Array  Lane 0  Lane 1  Recip.  Load   Sign-off  Sign-off worst path start
   ====  ==========  =========  =====  ======  ======  ======  =====  ========  ============================
   0     lane 0 a         92.5  477.6   117.9   111.5   106.1  135.8     128.3  reciprocal write-back value
   1     lane 0 b         94.1  465.2   106.0    97.6   101.5  103.1     114.0  reciprocal write-back tag
   2     lane 0 c         79.9  486.1   104.6    79.9    89.9   90.9     105.6  lane 1 write-back value
   3     lane 1 a         96.6  492.2   145.8   131.4   134.1  128.3     130.1  vertex stage bundle
   4     lane 1 b         87.1  415.0   114.9    95.8    94.0  108.7     105.7  reciprocal write-back tag
   5     lane 1 c         96.4  485.3   119.6    96.4   127.7  110.5     130.2  lane 1 write-back valid
   6     reciprocal       80.3  487.3   126.8    96.8   135.1  113.1     106.1  clip engine reciprocal valid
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
figures of run 20 follow.

..  figures drc

.. table:: DRC of the final GDS in the sign-off run

   =========================  =================
   Item                       Value
   =========================  =================
   Markers judged             0
   Stock markers, not judged  74057 in 15 rules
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
again; no cell moved (runs/r13_eco1.rst). Every figure of sections 1 to 10
is that of release 1.2 unless this section says otherwise.

11.1 Hand-off views
-------------------

The hand-off views of release 1.3 are those of the ECO's layout. ``make
eco-views`` writes them into build/eco/views with the same scripts as ``make
views``, run in a folder whose build/flow is the ECO's, and ``make
eco-views-check`` reads them back as section 8.2 describes. The files are
those of section 8.1. In the read-back of the ECO's views (run 23's layout),
no sign-off, layout or view figure of the port table of section 8.2 moved by
more than 1.1 ps from release 1.2's.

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

