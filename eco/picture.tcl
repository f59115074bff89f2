# ============================================================================
#  picture.tcl
#  Picture of the ECO's cells and rerouted nets
# ============================================================================

source flow/common.tcl
read_physical_views
read_def build/eco/flow/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Cells and nets of the patch
# ----------------------------------------------------------------------------

set cells 0
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]] || [string match eco1_fill* [$inst getName]]} continue
    gui::highlight_inst [$inst getName] 0
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    incr cells
    set type [lindex [split [[$inst getMaster] getName] _] 0]
    add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 0.6}]] \
        -anchor center -color red -size 10 $type
}

set channel [open build/eco/flow/reports/eco_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "rerouted net $name is not in the layout"
    }
    gui::highlight_net $name 1
}
if {$cells == 0 || [llength $names] == 0} {
    error "no cells or nets of the patch were found"
}
puts "Highlighted $cells cells and [llength $names] nets"

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

# The whole die with the wires dimmed, then the patch's box with a margin
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::fit

set image_dir build/eco/flow/reports
set start [clock seconds]
set die [$block getDieArea]
save_image -resolution 0.2 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu}]] $image_dir/eco_cells_full.png

set margin [expr {15 * $dbu}]
set box [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -resolution 0.05 -area $box $image_dir/eco_cells_zoom_full.png
foreach image {eco_cells_full eco_cells_zoom_full} {
    if {![file exists $image_dir/$image.png] || [file mtime $image_dir/$image.png] < $start} {
        error "$image.png was not written"
    }
}
