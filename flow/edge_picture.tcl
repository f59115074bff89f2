# ============================================================================
#  edge_picture.tcl
#  Port cells beside the west and east pins
# ============================================================================

source flow/common.tcl
read_physical_views
read_def $flow_dir/8_detail_place.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Port cells
# ----------------------------------------------------------------------------

# The cells on each port's net are highlighted, and through a port buffer the
# cells on its other side too, which are the port registers and their select
# gates. Each port group has its own color.
set port_groups {
    vtx_* 2
    idx_* 3
    tri_* 4
    rst_n 6
}

proc net_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    return $cells
}

set counts [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set color ""
    foreach {pattern group} $port_groups {
        if {[string match $pattern $name]} {
            set color $group
            break
        }
    }
    if {$color eq ""} continue
    foreach inst [net_cells [$bterm getNet]] {
        set cells [list $inst]
        if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq [$bterm getNet] || [$net getSigType] ne "SIGNAL"} continue
                if {[$iterm isInputSignal] != [string match {output*} [$inst getName]]} continue
                lappend cells {*}[net_cells $net]
            }
        }
        foreach cell $cells {
            gui::highlight_inst [$cell getName] $color
            dict incr counts $color
        }
    }
}
puts "Port cells highlighted by color: $counts"

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
save_image -resolution 0.05 -area {0 26 46 120} $report_dir/edge_west_full.png
save_image -resolution 0.05 -area [list [expr {$die_width - 46}] 26 $die_width 100] \
    $report_dir/edge_east_full.png
