# ============================================================================
#  picture.tcl
#  Picture of the placed layout
# ============================================================================

source flow/common.tcl
read_physical_views
read_def $flow_dir/8_detail_place.def

save_image -resolution 0.1 $report_dir/placed.png
save_image -resolution 0.3 $report_dir/placed_small.png
