# ============================================================================
#  8_detail_place.tcl
#  Port buffers, electrical repair and legal placement
# ============================================================================

source flow/common.tcl
load_stage 7_scan_stitch

set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Buffers and repair
# ----------------------------------------------------------------------------

buffer_ports
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_timed

save_stage 8_detail_place
write_verilog $flow_dir/8_detail_place.v

# ----------------------------------------------------------------------------
#  Placement timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report $report_dir/place_timing.rpt
report_design_area                                           > $report
report_worst_slack -max -digits 1                           >> $report
report_tns -digits 1                                        >> $report
report_worst_slack -min -digits 1                           >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} -format full_clock_expanded   >> $report
check_setup -verbose                                        >> $report
