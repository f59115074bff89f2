# ============================================================================
#  metal_finish.tcl
#  Spliced wires, checks, views and timing of ECO 2
# ============================================================================

source eco/metal_common.tcl
set clock_tree_built 1

# Release 1.4's database is edited again rather than the spliced DEF read,
# because a design read from a DEF orders its pins, cells and nets anew, which
# reorders the abstract, the netlist and the parasitics against release 1.4.
define_corners slow fast
foreach file $liberty_files {
    read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
    read_liberty -corner fast $file
}
read_db $base_dir/final.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Connections and wires of the changed nets
# ----------------------------------------------------------------------------

set changed [lindex [apply_connections $block [read_connections $connections_file]] 0]
if {$changed ne [read_names $changed_nets_file]} {
    error "the connection list changes other nets than those routed in $changed_nets_file"
}

# Reads the routing of one net of the DEF written by the splice: paths of
# points, vias and patches, as the DEF writer gives them.
proc load_wire {net statement} {
    global tech block
    if {[regexp {\+ (NONDEFAULTRULE|FIXED|COVER|SHIELD)} $statement keyword]} {
        error "[$net getName]: $keyword wiring is not read by the stage"
    }
    set old [$net getWire]
    if {$old ne "NULL"} {
        odb::dbWire_destroy $old
    }
    set start [string first "+ ROUTED" $statement]
    if {$start < 0} {
        return
    }
    set text [string map {( " ( " ) " ) " ; " "} [string range $statement [expr {$start + 8}] end]]

    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element [routing_elements $text] {
        set tokens [regexp -all -inline {\S+} $element]
        if {![llength $tokens]} continue
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "[$net getName]: no layer [lindex $tokens 0]"
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        for {set i 1} {$i < [llength $tokens]} {incr i} {
            set token [lindex $tokens $i]
            if {$token eq "("} {
                set end [lsearch -start $i $tokens ")"]
                set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
                set i $end
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr i 6
            } elseif {[set via [$tech findVia $token]] ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "[$net getName]: '$token' is neither a point, a patch nor a via"
            }
        }
    }
    $encoder end
}

proc routing_elements {text} {
    return [split [string map {" NEW " \x01} " $text "] \x01]
}

set rerouted [read_names $rerouted_nets_file]
set channel [open $flow_dir/changed_wires.def]
set text [read $channel]
close $channel
if {![regexp {\nNETS \d+ ;\n(.*)\nEND NETS\n} $text -> body]} {
    error "$flow_dir/changed_wires.def has no NETS section"
}
set loaded {}
foreach statement [lrange [split [string map {"\n    - " \x01} \n$body] \x01] 1 end] {
    regexp {^(\S+)} $statement -> name
    if {$name ni $rerouted} {
        error "$flow_dir/changed_wires.def holds $name, which is not rerouted"
    }
    load_wire [find_net $block $name] $statement
    lappend loaded $name
}
if {[lsort $loaded] ne $rerouted} {
    error "$flow_dir/changed_wires.def holds [llength $loaded] of the [llength $rerouted] rerouted nets"
}

set length 0
foreach name $rerouted {
    incr length [wire_length [find_net $block $name]]
}
puts [format "Rerouted %d nets, %.2f um of wire: %s" [llength $rerouted] \
    [expr {double($length) / $dbu}] [join $rerouted " "]]

# ----------------------------------------------------------------------------
#  Final checks
# ----------------------------------------------------------------------------

# The fill is release 1.4's, so it is checked, not placed again.
check_placement -verbose
check_supplies

set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations"
}

set drc_file $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]
if {$violations > 0} {
    error "the ECO's layout has $violations routing violations, listed in $drc_file"
}

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

# The edited database must write exactly the spliced DEF.
save_stage final
if {[catch {exec cmp -s $flow_dir/final.def $flow_dir/spliced.def}]} {
    error "$flow_dir/final.def differs from $flow_dir/spliced.def"
}
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_stage final
puts "Finish took [elapsed]"
