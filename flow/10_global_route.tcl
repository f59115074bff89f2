# ============================================================================
#  10_global_route.tcl
#  Global routing, antenna check and timing repair
# ============================================================================

source flow/common.tcl
set clock_tree_built 1
load_corner_stage 9_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  SRAM pin edges
# ----------------------------------------------------------------------------

# The SRAMs' M4 supply stripes end 48 nm short of the edge that holds the
# pins, so a via dropped onto a pin from M5 breaks their spacing. M5 is blocked
# over the pin edge, and every pin is reached along M4 from the channel.
set m5    [[[ord::get_db] getTech] findLayer M5]
set strip [expr {round($sram_pin_strip * $dbu)}]
foreach name $sram_row {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set pin  [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# ----------------------------------------------------------------------------
#  Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ASAP7's technology LEF states no antenna rules and the kit has no diode
# cell, so the check must find nothing and there is nothing to repair.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations"
}

# ----------------------------------------------------------------------------
#  Timing on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 10_global_route_before_repair

# The case analysis on the scan enable hides the slew of its tree, which
# must meet the limit all the same, so the tree is repaired with it lifted.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

check_supplies
save_stage 10_global_route

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 10_global_route
