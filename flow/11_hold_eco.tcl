# ============================================================================
#  11_hold_eco.tcl
#  Hold repair on extracted wires of the routed block
# ============================================================================

source flow/common.tcl
set_thread_count $route_thread_count
set clock_tree_built 1
load_corner_stage 11_detail_route

set block [ord::get_db_block]
set spef  $flow_dir/11_hold_eco_before.spef

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

# Each corner is given the extracted file by name. Timing straight after the
# extraction, without reading it back, does not match the file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 11_hold_eco_before

# ----------------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

# Only the new buffers move. Every cell that was there before is locked while
# the new ones are legalized beside it.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
#  Wires of the changed nets
# ----------------------------------------------------------------------------

set changed_nets [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {$now eq [dict get $placed $name]} continue
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Hold repair added $new_cells cells and reroutes [dict size $changed_nets] nets"

global_route -end_incremental
check_supplies

# ----------------------------------------------------------------------------
#  Detailed routing of the changed nets
# ----------------------------------------------------------------------------

set drc_file $report_dir/hold_eco_drc.rpt
detailed_route -output_drc $drc_file \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_time_limit $route_time_limit -verbose 1
set violations [count_violations $drc_file]

save_stage 11_hold_eco

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

set spef $flow_dir/11_hold_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 11_hold_eco

if {$violations > 0} {
    error "the hold repair's routing left $violations violations, listed in $drc_file"
}
