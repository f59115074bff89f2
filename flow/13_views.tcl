# ============================================================================
#  13_views.tcl
#  Timing model, abstract and register file report
# ============================================================================

source flow/common.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output delays and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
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

# The model is written without the SDC's driving cells, which would otherwise
# be counted into every arc from an input.
set source_sdc [open $sdc_file]
set view_sdc   [open $view_dir/views_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc
read_sdc $view_dir/views_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
#  Abstract, constraints and register file read ports (SS only)
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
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
}
