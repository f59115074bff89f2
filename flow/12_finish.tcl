# ============================================================================
#  12_finish.tcl
#  Fillers, final checks and hand-off views
# ============================================================================

source flow/common.tcl
set clock_tree_built 1
load_corner_stage 11_hold_eco

# ----------------------------------------------------------------------------
#  Fillers
# ----------------------------------------------------------------------------

# Every gap in every row is filled and the tap cells stay where they are.
filler_placement $fill_cells
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
#  Final checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations"
}

set drc_file $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations [count_violations $drc_file]
if {$violations > 0} {
    error "the filled layout has $violations routing violations, listed in $drc_file"
}

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_stage final
