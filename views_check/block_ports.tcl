# ============================================================================
#  block_ports.tcl
#  Port slack of the final layout at one corner
# ============================================================================

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set check_dir build/views_check
file mkdir $check_dir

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

# The whole functional SDC, driving cells included, as sign-off reads it.
# A second session leaves out the clock pins' driving cell, which the views
# are written without, to tell its share of the differences. The port loads
# that the SDC sets are timed only once the SPEF is read again.
set clock_drive [expr {[info exists ::env(CLOCK_DRIVE)] ? $::env(CLOCK_DRIVE) : 1}]
set suffix [expr {$clock_drive ? "" : "_undriven"}]
if {!$clock_drive} {
    set source_sdc [open $sdc_file]
    set sdc_file $check_dir/func_undriven.sdc
    set copy [open $sdc_file w]
    foreach line [split [read $source_sdc] \n] {
        if {![string match "set_driving_cell * \\\[get_ports {clk hclk}\\\]" $line]} {
            puts $copy $line
        }
    }
    close $source_sdc
    close $copy
}

set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

# ----------------------------------------------------------------------------
#  Slack of every port
# ----------------------------------------------------------------------------

# Each check gives the slack of the worst path through the port and the
# time at which the budget applies: the input delay's end at an input, and
# the required time at an output. At an input the delay of the SDC's
# driving cell up to the port follows.
proc worst_through {port side} {
    set worst {}
    foreach path [find_timing_paths -through $port -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc port_check {port side} {
    set path [worst_through $port $side]
    if {$path eq ""} {
        return {inf inf inf}
    }
    set slack [get_property $path slack]
    set name  [get_full_name $port]
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set at_port [get_property $point arrival]
        }
    }
    if {[get_property $port direction] eq "input"} {
        set times [lmap edge {rise fall} {get_property $port arrival_${side}_$edge}]
        set budget_end [tcl::mathfunc::$side {*}$times]
        return [list $slack $budget_end [expr {$at_port - $budget_end}]]
    }
    set required [expr {$side eq "max" ? $at_port + $slack : $at_port - $slack}]
    return [list $slack $required 0.0]
}

proc tenths {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.1f $value] : "inf"}]
}

set report [open $check_dir/block_ports_$corner$suffix.rpt w]
puts $report "Ports of the final layout, $corner on extracted wires, in ps[expr {$clock_drive ? "" : ", clock pins undriven"}]"
puts $report [format "%-14s  %-6s  %9s  %9s  %9s  %9s  %9s  %9s" \
    Port Dir Setup "At setup" "Drive" Hold "At hold" "Drive"]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {$port in {clk hclk scan_en}} {
        continue
    }
    set object [get_ports $port]
    set values [concat [port_check $object max] [port_check $object min]]
    puts $report [format "%-14s  %-6s  %9s  %9s  %9s  %9s  %9s  %9s" $port [get_property $object direction] \
        {*}[lmap value $values {tenths $value}]]
}
close $report
