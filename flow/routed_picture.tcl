# ============================================================================
#  routed_picture.tcl
#  Picture of the routed layout
# ============================================================================

source flow/common.tcl
read_physical_views
read_def $flow_dir/final.def

save_image -resolution 0.1 $report_dir/routed.png
save_image -resolution 0.3 $report_dir/routed_small.png
