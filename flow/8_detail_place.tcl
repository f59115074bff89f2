# ============================================================================
#  8_detail_place.tcl
#  Port buffers, electrical repair and legal placement
# ============================================================================

source flow/common.tcl
load_stage 7_spare_cells

set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Buffers and repair
# ----------------------------------------------------------------------------

buffer_ports

# A port buffer joins the group of the unit region beside its pin. Outside a
# group, legalization pushes it out of the region to the region's far side,
# 17 to 60 um from its pin, and every port wire runs there and back.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    set beside "NULL"
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set beside $group
            }
        }
    }
    if {$beside eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL" && [regexp {^(input|output)\d+$} [$inst getName]]} {
            $beside addInst $inst
            incr joined
        }
    }
}
puts "Port buffers joined to the region beside their pin: $joined"

repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# The spare cells stay where legalization put them from here on, and none
# may stand in a strip that the clock tree stage clears.
set strips [strap_edge_strips]
set fixed 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
    set box [$inst getBBox]
    foreach strip $strips {
        lassign $strip region x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "[$inst getName] stands under the straps at $region's edge"
        }
    }
}
puts "Spare cells fixed: $fixed"
check_placement -verbose
check_supplies
check_timed

save_stage 8_detail_place
write_verilog $flow_dir/8_detail_place.v

# ----------------------------------------------------------------------------
#  Placement timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report $report_dir/place_timing.rpt
report_design_area                                           > $report
report_worst_slack -max -digits 1                           >> $report
report_tns -digits 1                                        >> $report
report_worst_slack -min -digits 1                           >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} -format full_clock_expanded   >> $report
check_setup -verbose                                        >> $report
