# ============================================================================
#  1_floorplan.tcl
#  Outline, tracks and unit regions
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
read_constraints
check_timed

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
set core_width  [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]

puts [format "Cell area %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100 * $start_utilization}]]

# A start well above the target means the RTL has outgrown the frozen outline.
if {$start_utilization > $core_utilization + 0.02} {
    error "the RTL no longer fits the outline at a start near [expr {100 * $core_utilization}]%"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
#  Unit regions
# ----------------------------------------------------------------------------

# The units are fenced loosely into their parts of the core, so that data
# flows from the west pins to the east pins. The execution core runs along the
# south edge from the clock corner, the vertex stage stands by the west pins,
# the order buffer by the east pins, and the AHB slave in the north-west corner
# beside the SRAM row. The stores, assembler and clip engine place freely
# between them.
set core [$block getCoreArea]
set unit_area [dict create u_exec 0.0 u_vertex 0.0 u_order 0.0 u_ahb 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_area $unit]} {
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + [$master getWidth] * [$master getHeight]}]
    }
}

set row_step [expr {round($row_height * $dbu)}]
proc rows_for {area width} {
    expr {int(ceil($area / $::region_fill / $width / $::row_step)) * $::row_step}
}
proc columns_for {area height} {
    expr {int(ceil($area / $::region_fill / $height))}
}

set row      [sram_row_layout]
set row_west [expr {[lindex $row 0 1] - round($sram_halo * $dbu)}]
set row_south [expr {[lindex $row 0 2] - round($sram_halo * $dbu)}]

set exec_top [expr {[$core yMin] + [rows_for [dict get $unit_area u_exec] [$core dx]]}]
set ahb_bottom [expr {min($row_south, [$core yMax] - [rows_for [dict get $unit_area u_ahb] [expr {$row_west - [$core xMin]}]])}]
set vertex_east [expr {[$core xMin] + [columns_for [dict get $unit_area u_vertex] [expr {$ahb_bottom - $exec_top}]]}]
set order_west [expr {[$core xMax] - [columns_for [dict get $unit_area u_order] [expr {$row_south - $exec_top}]]}]

set regions [list \
    u_exec   [$core xMin] [$core yMin] [$core xMax] $exec_top \
    u_vertex [$core xMin] $exec_top    $vertex_east $ahb_bottom \
    u_order  $order_west  $exec_top    [$core xMax] $row_south \
    u_ahb    [$core xMin] $ahb_bottom  $row_west    [$core yMax]]

foreach {unit x0 y0 x1 y1} $regions {
    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $unit]
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
    puts [format "Region %-8s %7.2f %7.2f %7.2f %7.2f um, fill %.2f" $unit \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {[dict get $unit_area $unit] / double($x1 - $x0) / ($y1 - $y0)}]]
}

# A top-level cell on a port net whose other pins all reach one fenced unit
# joins that unit, such as the inverters between the order buffer's output
# registers and tri_data. Outside the fence, legalization would push it to the
# region's far side, away from both its register and its pin.
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string first . [$inst getName]] >= 0 || [$inst getGroup] ne "NULL"} continue
        set units {}
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            foreach neighbor [$other getITerms] {
                set cell [$neighbor getInst]
                if {$cell eq $inst} continue
                set unit [lindex [split [$cell getName] .] 0]
                if {$unit eq [$cell getName]} {
                    set unit top
                }
                if {$unit ni $units} {
                    lappend units $unit
                }
            }
        }
        if {[llength $units] == 1} {
            set group [$block findGroup [lindex $units 0]]
            if {$group ne "NULL"} {
                $group addInst $inst
                incr joined
            }
        }
    }
}
puts "Top-level port cells joined to their unit: $joined"

save_stage 1_floorplan
