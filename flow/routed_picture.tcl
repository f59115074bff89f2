# ============================================================================
#  routed_picture.tcl
#  Picture of the routed layout
# ============================================================================

source flow/settings.tcl
file mkdir $report_dir

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/final.def

save_image -resolution 0.1 $report_dir/routed.png
save_image -resolution 0.3 $report_dir/routed_small.png
