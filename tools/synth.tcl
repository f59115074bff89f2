# ============================================================================
#  synth.tcl
#  gatesyn synthesis of pevensey_clip
# ============================================================================

# Words: output folder, constraints, then the RTL sources in order.
set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources  [lrange $argv 2 end]

set_thread_count 4

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# The first Vt read gives the flops and clock buffers, so LVT leads. The SRAM
# views come last because the first library sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Flops without a scan twin (DFFHQx4, DFFLQx4, the asynchronous ones) and
# latches stay out, so that every flop can be swapped for a scan flop after the
# floorplan. Scan flops and clock gates come only where the RTL places them.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off and equivalence
# checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped into their modules and written flat with the module path in
# their names, so that the floorplan can find each unit's cells.
set_keep_hierarchy -all -across

read_rtl -top pevensey_clip {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results               > $out_dir/results.rpt
report_cell_usage            > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist -flat -paths $out_dir/pevensey_clip.v
