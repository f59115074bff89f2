# ============================================================================
#  floorplan_picture.tcl
#  Picture of unit placement, SRAM row and clock trunk
# ============================================================================

source flow/common.tcl
read_physical_views
read_def $flow_dir/9_cts.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Units
# ----------------------------------------------------------------------------

# Highlight groups have fixed colors, and yellow (group 1) is left to the
# clock. The SRAMs stay unhighlighted, so that they show as drawn.
set unit_groups {
    u_vertex    0
    u_store     3
    u_assembler 2
    u_clip      7
    u_exec      4
    u_order     5
    u_ahb       6
}

# Each unit is named at the centre of the 20 um square that holds the most of
# its cells, since some units place in two or more groups.
set bin_size 20
set bin [expr {$bin_size * $dbu}]
set bin_counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_groups $unit]} continue
    gui::highlight_inst [$inst getName] [dict get $unit_groups $unit]
    lassign [$inst getLocation] x y
    dict incr bin_counts [list $unit [expr {$x / $bin}] [expr {$y / $bin}]]
}

set label_counts [dict create]
set label_places [dict create]
dict for {key count} $bin_counts {
    lassign $key unit column row
    if {![dict exists $label_counts $unit] || $count > [dict get $label_counts $unit]} {
        dict set label_counts $unit $count
        dict set label_places $unit [list [expr {($column + 0.5) * $bin_size}] [expr {($row + 0.5) * $bin_size}]]
    }
}
set die        [$block getDieArea]
set label_room 12
dict for {unit place} $label_places {
    lassign $place x y
    set x [expr {min(max($x, $label_room), double([$die xMax]) / $dbu - $label_room)}]
    add_label -position [list $x $y] -anchor center -color white -size 12 $unit
}

# ----------------------------------------------------------------------------
#  Clock trunk and tree
# ----------------------------------------------------------------------------

# From each clock pin, every net down through the trunk and tree buffers is
# drawn, except the last level, which would cover the picture.
set tree_cells [concat $clock_root_cell $clock_trunk_cell $clock_tree_root $clock_tree_cells]

proc buffer_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::tree_cells} continue
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
    }
    return $outputs
}

set tree_nets {}
set pending [list [$block findNet clk] [$block findNet hclk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set outputs [buffer_outputs $net]
    if {[llength $outputs]} {
        lappend tree_nets $net
        lappend pending {*}$outputs
    }
}

foreach net $tree_nets {
    gui::highlight_net [$net getName] 1
}

# The trunk runs from the root buffer at the clock pin to the buffer in the
# middle of the execution core, and is marked by a ruler between them.
proc driven_buffer {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [[$inst getMaster] getName] in $::tree_cells} {
            return $inst
        }
    }
    error "no clock buffer on [$net getName]"
}

set trunk_root [driven_buffer [$block findNet clk]]
set trunk_end  [driven_buffer [lindex [buffer_outputs [$block findNet clk]] 0]]
set trunk_points {}
foreach inst [list $trunk_root $trunk_end] {
    set box [$inst getBBox]
    lappend trunk_points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
gui::add_ruler {*}$trunk_points "clk trunk" clock_trunk false

puts "Clock nets drawn: [llength $tree_nets]"

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

save_image -resolution 0.25 \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $report_dir/floorplan_full.png

