# ============================================================================
#  3_macros.tcl
#  SRAM row, halos and tap cells
# ============================================================================

source flow/common.tcl
load_stage 2_pins

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach placement [sram_row_layout] {
    lassign $placement name x y orientation
    place_macro -macro_name $name -orientation $orientation \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Every SRAM must lie inside the core, on the manufacturing grid, and clear of
# the others.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.001 * $dbu)}]
set boxes {}
foreach name $sram_row {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows are cut around each SRAM with a halo, so that no cell blocks its pins
# and the channel keeps only the registers beside them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage 3_macros
