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

# Read port p of lane k feeds its operand register a, b or c, and the last
# port feeds the reciprocal's operand.
set ports {}
foreach k {0 1} {
    foreach operand {a b c} {
        lappend ports [list "lane $k $operand" "u_exec.g_lane\\\[$k\\\].operand_${operand}\\\[*\\\]*"]
    }
}
lappend ports [list "reciprocal" "u_exec.recip_operand\\\[*\\\]*"]

# A read takes its word from the array's registers, or through the bypass
# from a write-back register of a lane, the reciprocal or the load port.
set sources [list \
    "array"      [get_cells u_exec.u_regfile.storage*] \
    "lane 0"     [get_cells "u_exec.g_lane\\\[0\\\].u_lane.out_*"] \
    "lane 1"     [get_cells "u_exec.g_lane\\\[1\\\].u_lane.out_*"] \
    "reciprocal" [get_cells u_exec.u_recip.out_*] \
    "load"       [get_cells {u_exec.load_valid* u_exec.load_dest* u_exec.load_value*}]]

proc worst_path {args} {
    set path [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "no timed path $args"
    }
    return $path
}

set report_file $view_dir/regfile_read_ports.rpt
set report [open $report_file w]
puts $report "Register file read ports, worst setup slack at SS on extracted wires (ps)"
puts $report ""
puts $report [format "%-4s  %-10s  %9s  %9s  %9s  %9s  %9s  %9s  %s" \
    Port Operand "Any start" Array "Lane 0 W" "Lane 1 W" "Recip. W" "Load W" "Worst path start"]
set number 0
set worst {}
foreach port $ports {
    lassign $port label pattern
    set endpoints {}
    foreach pin [get_pins -of_objects [get_cells $pattern]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend endpoints $pin
        }
    }
    set path  [worst_path -to $endpoints]
    set start [get_full_name [get_property $path startpoint]]
    set slacks [list [get_property $path slack]]
    foreach {source registers} $sources {
        set slack [get_property [worst_path -from $registers -to $endpoints] slack]
        lappend slacks $slack
        if {![dict exists $worst $source] || $slack < [lindex [dict get $worst $source] 0]} {
            dict set worst $source [list $slack $number $label]
        }
    }
    puts $report [format "%-4d  %-10s  %9.1f  %9.1f  %9.1f  %9.1f  %9.1f  %9.1f  %s" \
        $number $label {*}$slacks $start]
    set endpoints_of($number) $endpoints
    incr number
}
puts $report ""
puts $report "Worst path from each source"
close $report

foreach {source registers} $sources {
    lassign [dict get $worst $source] slack number label
    set channel [open $report_file a]
    puts $channel "\nFrom $source to port $number ($label)"
    close $channel
    report_checks -from $registers -to $endpoints_of($number) -path_delay max \
        -format full_clock_expanded -digits 1 >> $report_file
}
