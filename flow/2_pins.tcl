# ============================================================================
#  2_pins.tcl
#  Signal pins from the pin map
# ============================================================================

# Every signal pin is placed where the pin map of doc/spec.rst, section 8.1,
# puts it ($pin_map in flow/settings.tcl). Positions come from the die and the
# track grid of the pin layer alone, so any placement and any netlist with the
# same ports gets the same pins. No pin is left to the pin placer.

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Tracks of a layer across the edge's direction: y on the west and east edges,
# x on the north and south edges.
proc edge_tracks {edge layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on $layer_name"
    }
    if {$edge in {west east}} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Pin names of a run, with name[a:b] written out bit by bit
proc run_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$base\[$bit\]"
            }
        } else {
            lappend pins $name
        }
    }
    return $pins
}

set placed [dict create]
foreach {edge first_track pitch names} $pin_map {
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set tracks [edge_tracks $edge $layer]
    set track $first_track
    foreach pin [run_pins $names] {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "the pin map names $pin, which is not a port"
        }
        if {[dict exists $placed $pin]} {
            error "the pin map places $pin twice"
        }
        if {$track >= [llength $tracks]} {
            error "$pin falls beyond the last $layer track of the $edge edge"
        }
        set along [lindex $tracks $track]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [$die xMax] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [$die yMax]] }
        }
        set location_um [list [expr {double([lindex $location 0]) / $dbu}] \
                              [expr {double([lindex $location 1]) / $dbu}]]
        place_pin -pin_name $pin -layer $layer -location $location_um -force_to_die_boundary
        dict set placed $pin [list $edge $layer $along]
        incr track $pitch
    }
}

# Every signal port is in the map, and each pin stands where the map put it.
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $placed $name] edge layer along
    set box [$bterm getBBox]
    set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$centre != $along} {
        error "$name stands at [expr {double($centre) / $dbu}] um, not at [expr {double($along) / $dbu}] um of the map"
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] ports are not in the pin map, such as [lrange $missing 0 4]"
}
puts "Pin map: [dict size $placed] signal pins placed"

save_stage 2_pins
