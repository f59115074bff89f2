# ============================================================================
#  shift.sdc
#  Scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
#  Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------

# Scan shift mode holds the enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Drivers and loads
# ----------------------------------------------------------------------------

set core_inputs   [get_ports {vtx_valid vtx_data[*] idx_valid idx_data[*] tri_ready}]
set core_outputs  [get_ports {vtx_ready idx_ready tri_valid tri_data[*]}]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*]}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4  [all_outputs]
set_load 10 $fabric_outputs

# ----------------------------------------------------------------------------
#  Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

set_input_delay  {*}$core_edge -max 4000 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

set_input_delay  {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Fabric clock ports
# ----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

set_input_delay  {*}$fabric_edge -max 4000 $fabric_inputs
set_input_delay  {*}$fabric_edge -min 0    $fabric_inputs
set_output_delay {*}$fabric_edge -max 4000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0    $fabric_outputs

set_input_delay  {*}$fabric_edge -max 4000 $fabric_scan_in
set_input_delay  {*}$fabric_edge -min 0    $fabric_scan_in
set_output_delay {*}$fabric_edge -max 4000 $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0    $fabric_scan_out

# ----------------------------------------------------------------------------
#  Core reset
# ----------------------------------------------------------------------------

# rst_n has no clock of its own. A zero input delay on clk starts its path,
# which the two exceptions below then govern.
set_input_delay {*}$core_edge 0 [get_ports rst_n]

# rst_n is asynchronous and enters through a two-flop synchronizer, so its
# path is bounded to one functional core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, for the same reason.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
#  Crossings between clk and hclk
# ----------------------------------------------------------------------------

# Commit request and held configuration, hclk to clk. The request passes a
# two-flop synchronizer and the held copy is stable from the request until the
# acknowledge falls, so the paths are bounded to one functional core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check on the commit crossing, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Snapshot request, held counters, commit acknowledge and core reset status,
# clk to hclk, bounded to one functional core period like the commit.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check on the snapshot crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
