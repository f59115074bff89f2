# ============================================================================
#  6_global_place.tcl
#  Timing-driven global placement
# ============================================================================

source flow/common.tcl
load_stage 5_scan_swap

set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -density $place_density -timing_driven

save_stage 6_global_place
