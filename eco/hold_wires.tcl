# ============================================================================
#  hold_wires.tcl
#  Routing of the changed nets with every other wire held
# ============================================================================

source eco/metal_common.tcl

# The router moves the wires of neighbours and of the clock trunks to make
# way, whatever their wire type or dont_touch. This scratch session holds them
# as special wiring instead, which it never moves. It starts from the patched
# DEF, whose text the splice works on, and its own database is never saved.
read_physical_views
read_def $flow_dir/patched.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set rerouted {}
foreach name [read_names $rerouted_nets_file] {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
        error "no net $name in the patched layout"
    }
    lappend rerouted $net
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
#  Held wires
# ----------------------------------------------------------------------------

# Every shape of the net's wire becomes a special box of the same size, so the
# held layout is the routed one to the nanometre.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $rerouted} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    } else {
        lappend signal_nets $net
    }
}
foreach net $clock_nets {
    hold_net $net
}
foreach net $signal_nets {
    hold_net $net
}
puts "Held [llength $clock_nets] clock nets and [llength $signal_nets] other nets as special wiring ([elapsed])"

# ----------------------------------------------------------------------------
#  Routing of the changed and freed nets
# ----------------------------------------------------------------------------

# A net that only gains pins keeps its wire and gets a branch to each new
# pin. Routed anew, such a net must reach its old pins again, and the held
# wires beside them can wall them in. Freed nets keep their wires too.
set kept [concat [read_names $joined_nets_file] [read_names $freed_nets_file]]
set length_before [dict create]
foreach net $rerouted {
    dict set length_before [$net getName] [wire_length $net]
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getName] ni $kept} {
        odb::dbWire_destroy $wire
    }
}

global_route -congestion_report_file $report_dir/held_congestion.rpt -verbose

set drc_file $report_dir/held_drc.rpt
detailed_route -output_drc $drc_file \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_time_limit $route_time_limit -verbose 1
set violations [count_violations $drc_file]
if {$violations > 0} {
    error "the rerouted nets left $violations violations, listed in $drc_file"
}

write_def $flow_dir/held.def

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

set report [open $report_dir/changed_nets.rpt w]
puts $report [format "%-40s %10s %10s" "Net" "Before um" "After um"]
set total_before 0
set total_after 0
foreach net $rerouted {
    set before [dict get $length_before [$net getName]]
    set after  [wire_length $net]
    incr total_before $before
    incr total_after $after
    puts $report [format "%-40s %10.2f %10.2f" [$net getName] \
        [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
puts $report [format "%-40s %10.2f %10.2f" "Total of [llength $rerouted] nets" \
    [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
close $report

set channel [open $report_dir/changed_nets.rpt]
puts [read $channel]
close $channel
puts "Routing of [llength $rerouted] nets took [elapsed], with $violations violations"
