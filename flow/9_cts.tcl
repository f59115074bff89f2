# ============================================================================
#  9_cts.tcl
#  Clock trees, timing repair at both corners
# ============================================================================

source flow/common.tcl
load_corner_stage 8_detail_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
estimate_parasitics -placement

proc output_net {inst} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# ----------------------------------------------------------------------------
#  Unit regions released
# ----------------------------------------------------------------------------

# The trunk ends in the middle of the execution core's region.
set exec_box [lindex [[$block findRegion u_exec] getBoundaries] 0]
set trunk_end [list [expr {([$exec_box xMin] + [$exec_box xMax]) / 2.0 / $dbu}] \
                    [expr {([$exec_box yMin] + [$exec_box yMax]) / 2.0 / $dbu}]]
set core [$block getCoreArea]

# The regions pack their cells against their edges. Where the via stacks of
# an M9 strap stand along such an edge, the rows under the strap lack the
# tracks that the unit's nets need to leave it, so no cell stays there.
foreach strip [strap_edge_strips] {
    lassign $strip region x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "Cells kept from under the straps at %s's edge, %.2f to %.2f um" \
        $region [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Clock and repair buffers join no group, so the tree builder keeps them out of
# the regions and the execution core would be clocked from outside its own
# area. The units are placed by now, so the regions are removed.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
detailed_placement

# ----------------------------------------------------------------------------
#  Clock gates
# ----------------------------------------------------------------------------

# Synthesis leaves the smallest gate, which would need a buffer of its own
# before every gated branch.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $clock_gate_cell]
    }
}
set gated_nets [lmap gate [get_cells -filter "ref_name =~ ICG*"] {output_net $gate}]

# ----------------------------------------------------------------------------
#  Trunk
# ----------------------------------------------------------------------------

set root [insert_buffer -net clk -buffer_cell $clock_root_cell \
    -location [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
    -buffer_name clock_root -net_name clock_trunk]
set trunk_net [output_net $root]

set tap [insert_buffer -net $trunk_net -buffer_cell $clock_trunk_cell -location $trunk_end \
    -buffer_name clock_trunk_end -net_name clock_spread]
set spread_net [output_net $tap]

create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net $trunk_net

# ----------------------------------------------------------------------------
#  Trees
# ----------------------------------------------------------------------------

# The gated branches are built first, so that the registers' tree below the
# trunk is balanced against their delay. The SRAM clock pins stay on the
# register tree, each on a leaf buffer of its own at the registers' depth, so
# no separate macro tree is built for them.
clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_tree_root \
    -buf_list $clock_tree_cells -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [list $spread_net hclk] -root_buf $clock_tree_root \
    -buf_list $clock_tree_cells -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
#  Constraints against the tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which exists
# only now.
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The unread input htrans[0] counts as an unconstrained endpoint once its
# delay has a reference pin, so the check is reported here, not enforced.
check_setup -verbose -unconstrained_endpoints > $report_dir/9_cts_check_setup.rpt

# ----------------------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
check_supplies

save_stage 9_cts

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 9_cts
