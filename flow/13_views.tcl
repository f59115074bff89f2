# ============================================================================
#  13_views.tcl
#  Timing model, abstract and register file report
# ============================================================================

source flow/common.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output delays and hide hold misses at the top. A shift session
# writes only the shift mode's constraints.
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir build/views
file mkdir $view_dir

if {$corner eq "SS"} {
    set files $liberty_files
} elseif {$corner eq "FF"} {
    set files $fast_liberty_files
} else {
    error "VIEW_CORNER must be SS or FF, not $corner"
}
foreach file $files {
    read_liberty $file
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# Port budgets count from the mean clock arrival at the registers, as in
# sign-off, and that arrival is measured only on a built tree.
set clock_tree_built 1

# The views are written without the SDC's driving cells, which would otherwise
# be counted into every arc from an input.
set mode_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set source_sdc [open $mode_sdc]
set view_sdc   [open $view_dir/views_${mode}_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc
read_sdc $view_dir/views_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
    write_sdc -no_timestamp $view_dir/${design}_shift.sdc
    exit
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
#  Clock arrival
# ----------------------------------------------------------------------------

# A neighbor meets the port budgets when its registers are clocked this long
# after the block's clock pin.
set report [open $view_dir/clock_arrival_$corner.rpt w]
puts $report "Mean clock arrival at the registers from the clock pin, $corner (ps)"
foreach clock_name {clk hclk} {
    puts $report [format "%-6s  %7.1f" $clock_name [mean_clock_arrival $clock_name]]
}
close $report

# ----------------------------------------------------------------------------
#  Abstract, constraints and register file read ports (SS only)
# ----------------------------------------------------------------------------

if {$corner ne "SS"} {
    exit
}

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_sdc -no_timestamp $view_dir/${design}_func.sdc

# Read port p of a lane k feeds its operand register a, b or c, and the
# last port feeds the reciprocal's operand.
set ports {}
foreach k {0 1} {
    foreach operand {a b c} {
        lappend ports [list "lane $k $operand" "u_exec.g_lane\\\[$k\\\].operand_${operand}\\\[*\\\]*"]
    }
}
lappend ports [list "reciprocal" "u_exec.recip_operand\\\[*\\\]*"]

set report [open $view_dir/regfile_read_ports.rpt w]
puts $report "Register file read ports, worst setup slack at SS on extracted wires"
puts $report [format "%-4s  %-14s  %10s  %s" Port Operand "Slack (ps)" "Worst path start"]
set number 0
foreach port $ports {
    lassign $port label pattern
    set registers [get_cells $pattern]
    set endpoints [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
    set path [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "no timed path reaches the operand registers of $label"
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%-4d  %-14s  %10.1f  %s" $number $label [get_property $path slack] $start]
    incr number
}
close $report
