# ============================================================================
#  picture.tcl
#  Used spare cells and the ECO's new wires
# ============================================================================

source flow/common.tcl

# ECO 2's layout unless the environment names another ECO's folders
set flow_dir build/eco/flow
set assignment_file eco/spare_assignment.tsv
set nets_file build/eco/patch/nets.txt
foreach {name variable} {ECO_FLOW_DIR flow_dir ECO_ASSIGNMENT assignment_file ECO_NETS nets_file} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}

read_physical_views
read_def $flow_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Used spares and the nets whose pins changed
# ----------------------------------------------------------------------------

set xs {}
set ys {}
set channel [open $assignment_file]
set spares 0
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[string match #* $line] || [llength $fields] != 9 || [lindex $fields 0] eq "gate"} continue
    set name [lindex $fields 2]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "used spare $name is not in the layout"
    }
    gui::highlight_inst $name 0
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 0.6}]] \
        -anchor center -color red -size 10 [lindex $fields 1]
    incr spares
}
close $channel

set channel [open $nets_file]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name of the patch is not in the layout"
    }
    gui::highlight_net $name 1
}
if {$spares == 0 || [llength $names] == 0} {
    error "no used spares or nets of the patch were found"
}
puts "Highlighted $spares spares and [llength $names] nets"

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

# The whole die with other wires hidden, then the patch's box with a margin
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::fit

set image_dir $flow_dir/reports
file mkdir $image_dir
set start [clock seconds]
set die [$block getDieArea]
save_image -resolution 0.2 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu}]] $image_dir/eco_spares_full.png

set margin [expr {10 * $dbu}]
set box [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
              [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -resolution 0.05 -area $box $image_dir/eco_spares_zoom_full.png
foreach image {eco_spares_full eco_spares_zoom_full} {
    if {![file exists $image_dir/$image.png] || [file mtime $image_dir/$image.png] < $start} {
        error "$image.png was not written"
    }
}
