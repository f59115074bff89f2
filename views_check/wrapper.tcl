# ============================================================================
#  wrapper.tcl
#  Hand-off views timed inside a registered wrapper
# ============================================================================

set corner       $::env(VIEW_CORNER)
set design       pevensey_clip
set view_dir     build/views
set check_dir    build/views_check
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
#  Views and wrapper cells
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $view_dir/$design.lef

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $view_dir/${design}_$corner.lib

read_verilog $check_dir/wrapper.v
link_design pc_views_wrapper

# ----------------------------------------------------------------------------
#  Block constraints
# ----------------------------------------------------------------------------

# Clocks, uncertainty, derates, case analysis, port budgets and loads come
# from the block's functional SDC in the views. Its SRAM derates name cells
# that lie inside the model, and its exceptions name the block's own ports.
set budgets {}
set loads {}
set uncertainty {}
set sdc [open $view_dir/${design}_func.sdc]
foreach line [split [read $sdc] \n] {
    if {[regexp {^(create_clock|set_case_analysis) } $line]} {
        eval $line
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> check value clock_name]} {
        eval $line
        dict set uncertainty $clock_name $check $value
    } elseif {[string match "set_timing_derate *" $line] && ![string match "*get_lib_cells*" $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                  $line -> direction delay clock_name options ports]} {
        set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
        if {$sides eq ""} {
            set sides {-min -max}
        }
        foreach port $ports {
            foreach side $sides {
                dict set budgets $port [string range $side 1 end] $delay
            }
            dict set budgets $port clock $clock_name
            dict set budgets $port direction $direction
        }
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value ports]} {
        foreach port $ports {
            dict set loads $port $value
        }
    }
}
close $sdc

# The neighbors' registers see the clock at the block's mean arrival.
set arrival {}
set channel [open $view_dir/clock_arrival_$corner.rpt]
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[llength $line] == 2} {
        dict set arrival {*}$line
    }
}
close $channel

# A block output drives the SDC's load beside the capture register's pin.
dict for {port value} $loads {
    set_load $value [get_nets $port]
}

# ----------------------------------------------------------------------------
#  Port budgets as register latencies
# ----------------------------------------------------------------------------

# Each launch register gets the latency at which its word reaches the block
# pin exactly the input budget after the block's mean clock arrival (late
# for setup, early for hold), and each capture register the latency at which
# a word is required at the block pin exactly the output budget before it.
# The wrapper cells' own delays and library checks are thus taken out, and
# the buffer only shapes the edge at the pin.
proc plain {port} {
    return [string trim [regsub -all {\W+} $port _] _]
}

proc pin_arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    return [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# Required time of the data edge with the lesser slack. Setup slack is the
# required time less the arrival, and hold slack the reverse.
proc required_at {pin side} {
    set rise [get_property $pin slack_${side}_rise]
    set fall [get_property $pin slack_${side}_fall]
    set edge [expr {$rise <= $fall ? "rise" : "fall"}]
    set slack   [get_property $pin slack_${side}_$edge]
    set arrival [get_property $pin arrival_${side}_$edge]
    return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
}

# The block's model holds its own clock tree delay, which an ideal clock
# would take out again. The wrapper registers keep ideal clocks all the same,
# because each has a latency of its own.
set_propagated_clock [all_clocks]

# The first report builds the timing graph that the properties read.
puts "Wrapper registers at zero latency"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup takes a launch register's late latency and a capture register's early
# one, and hold the other two. A pin that the model ties to no clock has no
# register.
set targets {}
set unregistered {}
dict for {port budget} $budgets {
    set name [plain $port]
    if {[llength [get_cells -quiet "launch_$name capture_$name"]] == 0} {
        lappend unregistered $port
        continue
    }
    set clock_name [dict get $budget clock]
    set mean       [dict get $arrival $clock_name]
    if {[dict get $budget direction] eq "input"} {
        set pin       [get_pins -quiet u_block/$port]
        set clock_pin [get_pins -quiet launch_$name/CLK]
        set late_target  [expr {$mean + [dict get $budget max]}]
        set early_target [expr {$mean + [dict get $budget min]}]
        set late  [expr {$late_target - [pin_arrival $pin max]}]
        set early [expr {$early_target - [pin_arrival $pin min]}]
    } else {
        set pin       [get_pins -quiet capture_$name/D]
        set clock_pin [get_pins -quiet capture_$name/CLK]
        set period    [get_property [get_clocks $clock_name] period]
        set early_target [expr {$period + $mean - [dict get $budget max] - [dict get $uncertainty $clock_name setup]}]
        set late_target  [expr {$mean + [dict get $budget min] + [dict get $uncertainty $clock_name hold]}]
        set early [expr {$early_target - [required_at $pin max]}]
        set late  [expr {$late_target - [required_at $pin min]}]
    }
    dict set targets $port [list $pin $early_target $late_target]
    set_clock_latency -min $early $clock_pin
    set_clock_latency -max $late $clock_pin
}

# Every launch must now arrive, and every capture be required, on its target.
dict for {port target} $targets {
    lassign $target pin early_target late_target
    if {[dict get $budgets $port direction] eq "input"} {
        set late  [pin_arrival $pin max]
        set early [pin_arrival $pin min]
    } else {
        set late  [required_at $pin min]
        set early [required_at $pin max]
    }
    if {abs($late - $late_target) > 0.05 || abs($early - $early_target) > 0.05} {
        error "$port is off its budget: $early and $late for $early_target and $late_target"
    }
}

puts "Wrapper registers at the port budgets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
#  Port slack
# ----------------------------------------------------------------------------

# Each check gives the slack of the worst path through the block pin and
# the time at the pin: the arrival at an input and the required time at an
# output. A second pair of slacks leaves the model's arcs underated, to show
# which of them carry the block's derates already.
proc worst_through {pin side} {
    set worst {}
    foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc pin_check {port side} {
    set pin  [get_pins u_block/$port]
    set path [worst_through $pin $side]
    if {$path eq ""} {
        return {inf inf}
    }
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq "u_block/$port"} {
            set at_pin [get_property $point arrival]
        }
    }
    if {[get_property $pin direction] eq "input"} {
        return [list $slack $at_pin]
    }
    return [list $slack [expr {$side eq "max" ? $at_pin + $slack : $at_pin - $slack}]]
}

proc port_times {budgets} {
    set times {}
    dict for {port budget} $budgets {
        dict set times $port [concat [pin_check $port max] [pin_check $port min]]
    }
    return $times
}

proc tenths {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.1f $value] : "inf"}]
}

set budgets  [dict remove $budgets {*}$unregistered]
set derated  [port_times $budgets]
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
set underated [port_times $budgets]

set report [open $check_dir/wrapper_ports_$corner.rpt w]
puts $report "Block pins in the registered wrapper, $corner, in ps"
puts $report [format "%-14s  %-6s  %-5s  %9s  %9s  %9s  %9s  %9s  %9s" \
    Port Dir Clock Setup "At setup" Hold "At hold" "Setup, u." "Hold, u."]
foreach port [lsort -dictionary [dict keys $budgets]] {
    set values [concat [dict get $derated $port] [lindex [dict get $underated $port] 0] \
                       [lindex [dict get $underated $port] 2]]
    puts $report [format "%-14s  %-6s  %-5s  %9s  %9s  %9s  %9s  %9s  %9s" $port \
        [dict get $budgets $port direction] [dict get $budgets $port clock] {*}[lmap value $values {tenths $value}]]
}
puts $report "Not registered, the model ties them to no clock: [join $unregistered {, }]"
close $report
