# ============================================================================
#  spare_picture.tcl
#  Pictures of the spare cell clusters
# ============================================================================

source flow/common.tcl
read_physical_views

set def_file $flow_dir/final.def
if {[info exists ::env(SPARE_DEF)]} {
    set def_file $::env(SPARE_DEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
#  Clusters
# ----------------------------------------------------------------------------

# Cells and box of each cluster, in um
set cells     [dict create]
set boxes     [dict create]
set tie_count 0
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\[0-9\]+)_(.+)\$" [$inst getName] -> cluster kind]} continue
    dict lappend cells $cluster $inst
    if {[string match tie_* $kind]} {
        incr tie_count
    }

    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    dict set boxes $cluster [list $x0 $y0 $x1 $y1]
}
if {[dict size $cells] == 0} {
    error "$def_file holds no spare cell named ${spare_prefix}*"
}
set cell_count [tcl::mathop::+ {*}[lmap members [dict values $cells] {llength $members}]]
puts "Spare clusters: [dict size $cells], $cell_count cells, of which $tie_count tie cells"

# The close-up takes the cluster nearest the middle of the core unless
# SPARE_CLUSTER names another.
if {[info exists ::env(SPARE_CLUSTER)] && $::env(SPARE_CLUSTER) ne ""} {
    set zoom [format %02d $::env(SPARE_CLUSTER)]
    if {![dict exists $cells $zoom]} {
        error "no spare cluster $::env(SPARE_CLUSTER) in $def_file"
    }
} else {
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set best ""
    dict for {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {hypot(($x0 + $x1) / 2 - $middle_x, ($y0 + $y1) / 2 - $middle_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set zoom $cluster
        }
    }
}

# ----------------------------------------------------------------------------
#  Whole die
# ----------------------------------------------------------------------------

# SRAMs blue, spare cells yellow
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 7
    }
}
dict for {cluster members} $cells {
    foreach inst $members {
        gui::highlight_inst [$inst getName] 1
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 1.2}]] -anchor center \
        -color white -size 9 [scan $cluster %d]
}

# With the layers hidden, ordinary cells show only as grey outlines. The SRAMs
# are highlighted because they would otherwise look like empty space.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::fit

set image $report_dir/spare_cells_full.png
if {[info exists ::env(SPARE_IMAGE)]} {
    set image $::env(SPARE_IMAGE)
}
set start [clock seconds]
save_image -resolution 0.2 \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $image

# ----------------------------------------------------------------------------
#  One cluster
# ----------------------------------------------------------------------------

gui::clear_highlights 1
gui::clear_labels
set places {}
foreach inst [dict get $cells $zoom] {
    set box [$inst getBBox]
    lappend places [list [$box yMin] [$box xMin] $inst]
}

# Tie cells red, other spares yellow, each named by its kind. Neighbors in a
# row take their names alternately above and below the middle of the row,
# since a tie cell is narrower than its name.
set tie_nets {}
set row   ""
set shift 0.06
foreach place [lsort -index 0 -integer [lsort -index 1 -integer $places]] {
    lassign $place y_min - inst
    regexp "^${spare_prefix}\[0-9\]+_(.+)\$" [$inst getName] -> kind
    if {[string match tie_* $kind]} {
        gui::highlight_inst [$inst getName] 4
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [[$iterm getNet] getName]
            }
        }
    } else {
        gui::highlight_inst [$inst getName] 1
    }

    set shift [expr {$y_min eq $row ? -$shift : abs($shift)}]
    set row $y_min
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $shift}]
    add_label -position [list $x $y] -anchor center -color white -size 10 $kind
}

# Tie nets cyan
foreach net $tie_nets {
    gui::highlight_net $net 2
}
puts "Cluster $zoom: [llength [dict get $cells $zoom]] cells, tie nets [join $tie_nets {, }]"

# Close-up
set margin 1.0
lassign [dict get $boxes $zoom] x0 y0 x1 y1
add_label -position [list $x0 [expr {$y1 + $margin / 2}]] -anchor "left center" -color white -size 12 \
    "${spare_prefix}$zoom"

gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false

set zoom_image $report_dir/spare_cluster_full.png
if {[info exists ::env(SPARE_ZOOM_IMAGE)]} {
    set zoom_image $::env(SPARE_ZOOM_IMAGE)
}
save_image -resolution 0.005 \
    -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    $zoom_image

foreach file [list $image $zoom_image] {
    if {![file exists $file] || [file mtime $file] < $start} {
        error "$file was not written"
    }
}
puts "Pictures: $image, $zoom_image"
