# ============================================================================
#  stage_hold.tcl
#  Hold slack of the scan flop inputs at one stage
# ============================================================================

# Inputs come from the environment, because the router takes no script
# arguments: STAGE_HOLD_FLOW (a flow folder), STAGE_HOLD_STAGE (9_cts,
# 10_global_route, 11_detail_route or 11_hold_eco) and STAGE_HOLD_OUTPUT.

proc fail {message} {
    puts "stage_hold: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set stage_flow [setting STAGE_HOLD_FLOW]
set stage      [setting STAGE_HOLD_STAGE]
set output     [setting STAGE_HOLD_OUTPUT]

# Each stage is read with the wire model that the flow used after it: the
# placement estimate after the tree, the global routes' estimate after global
# route, and the flow's own extraction of the routed wires before and after
# the hold repair on them.
set spef_of_stage {
    9_cts           {}
    10_global_route {}
    11_detail_route 11_hold_eco_before.spef
    11_hold_eco     11_hold_eco.spef
}
if {![dict exists $spef_of_stage $stage]} {
    fail "unknown stage $stage"
}
set database $stage_flow/$stage.odb
if {![file exists $database]} {
    fail "no database $database"
}
set spef [dict get $spef_of_stage $stage]
if {$spef ne ""} {
    set spef $stage_flow/$spef
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
}

# ----------------------------------------------------------------------------
#  Stage and wire model
# ----------------------------------------------------------------------------

if {[catch {
    source flow/common.tcl
    set flow_dir $stage_flow
    set clock_tree_built 1
    load_corner_stage $stage
} message]} {
    fail "cannot load $database: $message"
}
set reference [lindex [at_mean_arrival clk] end]

if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set model "extracted ($spef)"
} else {
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
    if {$stage eq "9_cts"} {
        estimate_parasitics -placement
        set model "placement estimate"
    } else {
        estimate_parasitics -global_routing
        set model "global route estimate"
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, so the choice follows the
# wires loaded at that moment and moves every port path by a few ps. The tree
# stage reads them again on its estimated wires, as the flow does after
# building the tree. Later stages keep the choice made on loading, before any
# wires, as the flow's own stages do.
if {$stage eq "9_cts"} {
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
    set reference [lindex [at_mean_arrival clk] end]
}

# ----------------------------------------------------------------------------
#  Slack of every scan flop's D and SI
# ----------------------------------------------------------------------------

set flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
if {[llength $flops] == 0} {
    fail "no scan flops in $database"
}
set pins [get_pins -of_objects $flops -filter "name == SI || name == D"]

set channel [open $output w]
puts $channel "stage $stage flow $stage_flow model $model"
puts $channel "reference clk [get_full_name $reference]"
puts $channel [format "block hold fast %.3f" [worst_slack -min -corner fast]]
puts $channel [format "block hold slow %.3f" [worst_slack -min -corner slow]]
set timed 0
foreach pin $pins {
    set slack [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
    if {abs($slack) < 1e6} {
        incr timed
        puts $channel [format "pin %s %.3f" [get_full_name $pin] $slack]
    } else {
        puts $channel [format "untimed %s" [get_full_name $pin]]
    }
}
close $channel

puts "stage_hold: $stage, [llength $pins] pins, $timed timed, $model"
if {$timed == 0} {
    fail "no timed pin at $stage"
}
exit 0
