# ============================================================================
#  endpoint_slacks.tcl
#  Setup and hold slack of every endpoint, functional mode
# ============================================================================

source flow/common.tcl
set flow_dir $::env(SLACK_FLOW)
set clock_tree_built 1
load_corner_stage final
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef

set endpoints [concat [all_registers -data_pins] [all_outputs] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter is_memory] -filter "direction == input"]]
if {[llength $endpoints] == 0} {
    error "no endpoints"
}

set channel [open $::env(SLACK_OUTPUT) w]
foreach endpoint $endpoints {
    set setup [get_property $endpoint slack_max]
    set hold  [get_property $endpoint slack_min]
    puts $channel "[get_full_name $endpoint]\t$setup\t$hold"
}
close $channel
puts "Wrote [llength $endpoints] endpoints"
