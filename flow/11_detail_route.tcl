# ============================================================================
#  11_detail_route.tcl
#  Detailed routing and its rule check
# ============================================================================

source flow/common.tcl
set_thread_count $route_thread_count
set clock_tree_built 1
load_corner_stage 10_global_route

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

# A call that stops with violations left can be followed by another, which
# goes on from its wires. Calls are repeated while the count falls, and a
# route that no longer converges ends here with its violations listed.
set drc_file $report_dir/route_drc.rpt
set violations -1
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $drc_file \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
        -droute_time_limit $route_time_limit -verbose 1
    set count [count_violations $drc_file]
    puts "Detailed routing call $call left $count violations"
    if {$count == 0 || ($violations >= 0 && $count >= $violations)} {
        set violations $count
        break
    }
    set violations $count
}

save_stage 11_detail_route

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 11_detail_route

if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $drc_file"
}
