# ============================================================================
#  scan_enable_hold.tcl
#  Worst scan_en hold path, case analysis lifted
# ============================================================================

# Inputs come from the environment, because the router takes no script
# arguments: SCAN_ENABLE_FLOW (a flow folder with final.def and final.spef),
# SCAN_ENABLE_CORNER (SS or FF) and SCAN_ENABLE_OUTPUT, a file prefix.

proc fail {message} {
    puts "scan_enable_hold: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set enable_flow [setting SCAN_ENABLE_FLOW]
set corner      [setting SCAN_ENABLE_CORNER]
set output      [setting SCAN_ENABLE_OUTPUT]

set def  $enable_flow/final.def
set spef $enable_flow/final.spef
foreach file [list $def $spef constraints/shift.sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

source flow/settings.tcl

# ----------------------------------------------------------------------------
#  Layout, parasitics and constraints
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    set files $liberty_files
} elseif {$corner eq "FF"} {
    set files $fast_liberty_files
} else {
    fail "SCAN_ENABLE_CORNER must be SS or FF, not $corner"
}
foreach file $files {
    read_liberty $file
}
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def
read_spef $spef

set clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] end]

# The case analysis is lifted as in the integration timing, where the scan
# flops' own enables stay held while the ports are timed and are freed for
# the enable's own paths.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables] == 0} {
    fail "no scan flop enables"
}

set lines [list "corner $corner def $def spef $spef" "reference [get_full_name $reference]"]

# ----------------------------------------------------------------------------
#  Worst path and every enable's worst path
# ----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}
report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay min -format full_clock_expanded \
    -fields $fields -digits 2 > $output.path.rpt

set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    fail "no hold path from scan_en to a clk register"
}
foreach path $paths {
    lappend lines [format "endpoint %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
#  Port net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm scan_en]
set box   [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set layers [lsort -unique [lmap shape [[lindex [$port getBPins] 0] getBoxes] {[$shape getTechLayer] getName}]]
lappend lines [format "pin scan_en %.3f %.3f %s" $pin_x $pin_y [join $layers ,]]

set net [$port getNet]
lappend lines "net [$net getName]"
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]
    lappend lines [format "load %s %s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [[$iterm getMTerm] getName] $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

set channel [open $output.txt w]
puts $channel [join $lines \n]
close $channel
puts "scan_enable_hold: $corner, [llength $paths] enables timed, worst [lindex [lindex $lines 2] 1] ps"
exit 0
