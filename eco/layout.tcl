# ============================================================================
#  layout.tcl
#  ECO 1 on the routed database of release 1.2
# ============================================================================

source flow/common.tcl
set_thread_count $route_thread_count
set clock_tree_built 1
load_corner_stage final

set flow_dir   build/eco/flow
set report_dir build/eco/flow/reports
file mkdir $flow_dir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set patch_tcl $::env(ECO_PATCH_TCL)

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
#  Start state
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set nets_before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets_before [$net getName] [lsort $pins]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/start.spef
read_spef -corner slow $flow_dir/start.spef
read_spef -corner fast $flow_dir/start.spef

# Paths through the nets that the patch changes, before the change
proc touched_paths {file} {
    global touched_pins
    set channel [open $file w]
    foreach pin $touched_pins {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {[llength $object] == 0} {
            set object [get_pins -quiet $pin]
        }
        if {[llength $object] == 0} {
            error "no pin $pin"
        }
        foreach {corner delay} {slow max fast min} {
            set paths [find_timing_paths -through $object -path_delay $delay -corner $corner -group_path_count 1]
            foreach path $paths {
                puts $channel [format "%-5s %-4s %9.2f ps  %s -> %s  (through %s)" $corner $delay \
                    [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] $pin]
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
#  Gate-level patch
# ----------------------------------------------------------------------------

set eco_cells {}
source $patch_tcl
set touched_pins $moved_pins
touched_paths $report_dir/touched_before.rpt
apply_patch

# ----------------------------------------------------------------------------
#  Placement of the new cells in filler sites
# ----------------------------------------------------------------------------

# Fillers by row, as {x width instance} sorted by x
set filler_rows [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend filler_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $filler_rows] {
    dict set filler_rows $y [lsort -integer -index 0 [dict get $filler_rows $y]]
}

# The centre of the placed cells that share a net with the new cell
proc target_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "[$inst getName] shares no net with a placed cell"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Runs of touching fillers in one row, as {start end {fillers}}
proc filler_runs {row} {
    set runs {}
    set start -1
    set end -1
    set members {}
    foreach filler $row {
        lassign $filler x width inst
        if {$x == $end} {
            set end [expr {$x + $width}]
            lappend members $filler
        } else {
            if {$start >= 0} {
                lappend runs [list $start $end $members]
            }
            set start $x
            set end [expr {$x + $width}]
            set members [list $filler]
        }
    }
    if {$start >= 0} {
        lappend runs [list $start $end $members]
    }
    return $runs
}

# The site nearest the target whose span lies in one run of fillers. A span
# that starts and ends on filler edges is taken before one that splits a
# filler, within 5 um of the target.
proc free_span {width tx ty} {
    global filler_rows dbu
    set best {}
    foreach y [dict keys $filler_rows] {
        set dy [expr {abs($y - $ty)}]
        if {$dy > 40 * $dbu} continue
        foreach run [filler_runs [dict get $filler_rows $y]] {
            lassign $run start end members
            if {$end - $start < $width} continue
            foreach filler $members {
                set x [lindex $filler 0]
                if {$x + $width > $end} break
                set exact 0
                foreach other $members {
                    if {[lindex $other 0] + [lindex $other 1] == $x + $width} {
                        set exact 1
                    }
                }
                set cost [expr {abs($x + $width / 2 - $tx) + $dy + ($exact ? 0 : 5 * $dbu)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $members]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free span of $width within 40 um of the target"
    }
    return [lrange $best 1 end]
}

set fill_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
set site_width  [$fill_master getWidth]
set refills 0
set removed_fillers {}

foreach inst $eco_cells {
    set width [[$inst getMaster] getWidth]
    lassign [target_of $inst] tx ty
    lassign [free_span $width $tx $ty] x y members
    set orient ""
    set kept {}
    foreach filler [dict get $filler_rows $y] {
        lassign $filler fx fwidth finst
        if {$fx + $fwidth <= $x || $fx >= $x + $width} {
            lappend kept $filler
            continue
        }
        set orient [$finst getOrient]
        lappend removed_fillers [$finst getName]
        # Sites of a split filler outside the new cell get one-site fillers
        for {set site $fx} {$site < $fx + $fwidth} {incr site $site_width} {
            if {$site >= $x && $site < $x + $width} continue
            incr refills
            set fill [odb::dbInst_create $block $fill_master eco1_fill$refills]
            $fill setOrient $orient
            $fill setLocation $site $y
            $fill setPlacementStatus PLACED
            lappend kept [list $site $site_width $fill]
        }
        odb::dbInst_destroy $finst
    }
    dict set filler_rows $y [lsort -integer -index 0 $kept]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Placed %s (%s) at %.3f %.3f, %.1f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
puts "Removed [llength $removed_fillers] fillers and added $refills one-site fillers"

global_connect
check_placement -verbose

# No cell of the start database may have moved.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $placed $name]} {
        incr moved
        puts "Moved: $name"
    }
}
if {$moved > 0} {
    error "$moved cells of the start database moved"
}

# ----------------------------------------------------------------------------
#  Wires of the nets whose pins changed
# ----------------------------------------------------------------------------

set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets_before $name] || [lsort $pins] ne [dict get $nets_before $name]} {
        dict set changed_nets $name $net
    }
}
foreach name [dict keys $nets_before] {
    if {[$block findNet $name] eq "NULL"} {
        puts "Net removed: $name"
    }
}

proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set length_before [wire_length [dict values $changed_nets]]

global_route -start_incremental
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "ECO 1 reroutes [dict size $changed_nets] nets: [lsort [dict keys $changed_nets]]"

set channel [open $report_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel

set drc_file $report_dir/eco_drc.rpt
detailed_route -output_drc $drc_file \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_time_limit $route_time_limit -verbose 1
set violations [count_violations $drc_file]
if {$violations > 0} {
    error "the ECO's routing left $violations violations, listed in $drc_file"
}

puts [format "Wire of the rerouted nets: %.1f um before, %.1f um after" \
    $length_before [wire_length [dict values $changed_nets]]]

set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations"
}
check_supplies

# ----------------------------------------------------------------------------
#  Database and views
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells $physical_cells $flow_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_stage final
touched_paths $report_dir/touched_after.rpt
