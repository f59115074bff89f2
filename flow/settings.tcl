# ============================================================================
#  settings.tcl
#  Layout settings of pevensey_clip by stage
# ============================================================================

# ----------------------------------------------------------------------------
#  Design and kit
# ----------------------------------------------------------------------------

set design       pevensey_clip
set flow_dir     build/flow
set report_dir   build/flow/reports
set netlist      build/synth/pevensey_clip.v
set sdc_file     constraints/func.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set thread_count 4

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeregfile_128x64 fakeregfile_64x64}

# Slow corner only: placement is judged at SS, 0.63 V, 100 C.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $sram_masters {
    lappend liberty_files $lib_dir/$master.lib
}

set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_utilization 0.53
set core_aspect      1.5
set core_margin      2.16

# The outline was fixed at RTL freeze, sized for the starting utilization above
# on the RTL of that time, and holds for every later run.
set die_width        196.452
set die_height       130.950

# Unit regions are sized from each unit's cell area at this fill.
set region_fill      0.55

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# The pin map of doc/spec.rst, section 8.1, fixed from release 1.1 on. Each
# run is an edge, the track of its first pin, the pitch in tracks of the
# edge's pin layer, and its pins in order. A bus written name[a:b] stands for
# its bits from a to b. Tracks count from the layer's first track at the die's
# south-west corner, along y on the west and east edges and along x on the
# north and south edges.
set pin_map {
    west   688  9  {vtx_data[0:135] vtx_valid vtx_ready}
    west  1951  1  {rst_n}
    west  1981 12  {idx_data[0:31] idx_valid idx_ready}
    east   726  6  {tri_data[0:191] tri_valid tri_ready}
    north   96 10  {hresetn hsel haddr[0:11] htrans[0:1] hwrite hsize[0:2] hwdata[0:31] hready}
    north  636  1  {hclk}
    north  656 10  {hreadyout hresp hrdata[0:31]}
    south   45  1  {clk}
    south  274 500 {scan_in[7] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    south  316 500 {scan_out[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    south 2046  1  {scan_en}
}

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# SRAMs from west to east. Each pair faces its pins into one shared channel,
# the first of a pair in FN and the second in N.
set sram_row {
    u_store.u_clip_lo.u_macro
    u_store.u_clip_hi.u_macro
    u_store.u_screen_lo.u_macro
    u_store.u_screen_hi.u_macro
    u_clip.u_poly0.u_macro
    u_clip.u_poly1.u_macro
    u_clip.u_poly2.u_macro
    u_order.u_beat0.u_macro
    u_order.u_beat1.u_macro
    u_order.u_beat2.u_macro
}
set sram_channel 10.0
set sram_halo    1.08

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------

set rail_width   0.018
set rail_pitch   0.54

# M9 straps stay under 0.5 um, so that the narrow spacing rule holds beside
# their via stacks, and their pitch leaves a VDD and a VSS strap over every
# SRAM, whose width is 8.36 um.
set m9_width     0.48
set m9_space     1.0
set m9_pitch     5.4
set m9_offset    1.0

set upper_cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

set place_density   0.62
set min_route_layer M2
set max_route_layer M7

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

set scan_swaps {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Chains 0 to 6 on clk, chain 7 on hclk, with their pins from west to east in
# this order. The hclk chain comes first because the AHB slave is in the
# north-west corner.
set scan_chains {
    7 hclk  0 clk  1 clk  2 clk  3 clk  4 clk  5 clk  6 clk
}
set scan_enable scan_en

# A chain never ends on a synchronizer's first stage.
set sync_first_stage *.first_stage*

# Chains run up and down the core in bands of this height.
set scan_band 10.8

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells for metal-only changes, on a grid of columns and
# rows over the core (doc/spec.rst, section 8.3, derives the mix and the
# pitch). Every instance and net of a cluster is named with the prefix and the
# cluster's number. Each cluster is a kind name and its master, in order of
# placement. Its tie cells hold every input low, with at most the fanout set
# here on each.
set spare_prefix  spare_
set spare_columns 10
set spare_rows    9
set spare_cells {
    inv_a   INVx1_ASAP7_75t_R
    inv_b   INVx2_ASAP7_75t_R
    nand2   NAND2x1_ASAP7_75t_R
    nor2    NOR2x1_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
    and2    AND2x2_ASAP7_75t_R
    or2     OR2x2_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    ao32    AO32x1_ASAP7_75t_R
    oa332   OA332x1_ASAP7_75t_R
    and5    AND5x1_ASAP7_75t_R
    buf_a   BUFx2_ASAP7_75t_R
    buf_b   BUFx2_ASAP7_75t_R
}
set spare_tie_cell     TIELOx1_ASAP7_75t_R
set spare_tie_fanout   18

# Room kept between a cluster and a strip under the straps (um)
set spare_strip_margin 2.0

# ----------------------------------------------------------------------------
#  Corners
# ----------------------------------------------------------------------------

# From the clock tree on, setup is repaired at SS and hold at FF as well. The
# SRAM views are typical only, so both corners read the same file.
set fast_liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend fast_liberty_files \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
foreach master $sram_masters {
    lappend fast_liberty_files $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

# No cell stands under an M9 strap whose center lies within the guard of a
# unit region's inner edge, nor within the keep-out beside it.
set strap_layer   M9
set strap_guard   2.0
set strap_keepout 0.3

# The platform estimates clock wires at 51 ohm/um. The tree's upper levels are
# routed on M6 and M7 and its leaves on the signal layers, so the estimate
# takes M5, at 19 ohm/um, which lies between them.
set clock_wire_layer   M5
set clock_trunk_layers M6-M7

# The trunk runs from a root buffer at the clock pin along the south edge to a
# buffer in the middle of the execution core, where the tree starts. Skew is
# in ps.
set clock_root_cell    BUFx16f_ASAP7_75t_SL
set clock_trunk_cell   BUFx12f_ASAP7_75t_SL
set clock_tree_root    BUFx24_ASAP7_75t_SL
set clock_tree_cells   {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_cell    ICGx4_ASAP7_75t_SL
set clock_max_skew     40

# ----------------------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------------------

# Margins in ps. Setup is repaired 50 ps above zero on the flow's estimate,
# which read 11 to 18 ps below sign-off's figure at SS on release 1.2 and on
# the first layout of release 1.4, so that sign-off reads at least release
# 1.2's +54.1 ps. A metal-only change on this layout can neither resize nor
# buffer, so the margin has to be there from the start.
set setup_margin 50
set hold_margin  10

# Hold is repaired once more on the routed block's extracted wires, because
# routing moves the gated clock branches apart by up to 11 ps against their
# estimate. The sign-off extraction reads the same paths up to 2 ps tighter
# than the flow's, so that repair aims 2 ps above the margin.
set eco_hold_margin 12

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing. M2 carries the
# pin access of every cell beside the M1 rails and M3 the short hops between
# rows, so they keep the most room for the detailed router.
set route_adjustments {
    M2 0.50
    M3 0.30
    M4 0.15
    M5 0.15
    M6 0.15
    M7 0.15
}

# Width of the M5 blockage over each SRAM's pin edge, which is the strip of
# the macro left free on M4
set sram_pin_strip 0.1

# ----------------------------------------------------------------------------
#  Detailed route
# ----------------------------------------------------------------------------

# Threads, seconds a call may take, and calls while the count falls
set route_thread_count 8
set route_time_limit   3600
set route_calls        4

# ----------------------------------------------------------------------------
#  Finish
# ----------------------------------------------------------------------------

# Plain fillers of each flavor, since a gap takes the implant of its
# neighbors. Decap cells placed after routing can break the spacing to wires.
set fill_cells {}
foreach flavor {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Physical cells left out of the final netlist
set physical_cells [concat $tap_cell $fill_cells]
