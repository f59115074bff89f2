# ============================================================================
#  integration_timing.tcl
#  Clock arrivals and port slack of the final layout
# ============================================================================

# Inputs come from the environment: INTEGRATION_MODE (func or shift),
# INTEGRATION_CORNER (SS or FF), INTEGRATION_DEF, INTEGRATION_SPEF,
# INTEGRATION_REPORT, and optionally INTEGRATION_THREADS (default 2).

proc fail {message} {
    puts "integration_timing: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set mode    [setting INTEGRATION_MODE]
set corner  [setting INTEGRATION_CORNER]
set def     [setting INTEGRATION_DEF]
set spef    [setting INTEGRATION_SPEF]
set report  [setting INTEGRATION_REPORT]
set threads [setting INTEGRATION_THREADS 2]

foreach file [list $def $spef constraints/$mode.sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
#  Layout, parasitics and constraints
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    set files $liberty_files
} elseif {$corner eq "FF"} {
    set files $fast_liberty_files
} else {
    fail "INTEGRATION_CORNER must be SS or FF, not $corner"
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

# The port budgets follow the tree only once it is marked as built.
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed in shift mode. The
# scan flops' own enables are held instead, and the gates see scan_en free.
# The spare flops are on no chain and their enables are tied low.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops {}
    foreach cell [get_cells -filter "ref_name =~ SDF*"] {
        if {![string match "${spare_prefix}*" [get_full_name $cell]]} {
            lappend scan_flops $cell
        }
    }
    set scan_enables [get_pins -of_objects $scan_flops -filter "name == SE"]
    if {[llength $scan_enables] == 0} {
        fail "no scan flop enables"
    }
    set_case_analysis 1 $scan_enables
}

set lines [list "run mode $mode corner $corner def $def spef $spef"]

# ----------------------------------------------------------------------------
#  Port groups
# ----------------------------------------------------------------------------

set inputs [dict create \
    vertex_in    {vtx_valid vtx_data[*]} \
    index_in     {idx_valid idx_data[*]} \
    setup_in     {tri_ready} \
    fabric_in    {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} \
    core_reset   {rst_n} \
    scan_in_clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
    scan_in_hclk {scan_in[7]}]
set outputs [dict create \
    vertex_out    {vtx_ready} \
    index_out     {idx_ready} \
    setup_out     {tri_valid tri_data[*]} \
    fabric_out    {hreadyout hresp hrdata[*]} \
    scan_out_clk  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
    scan_out_hclk {scan_out[7]}]

proc group_ports {patterns} {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        fail "no port matches $patterns"
    }
    return $ports
}

# Worst slack of the paths from or to a group. A group with no timed path fails.
proc group_slack {name direction patterns side} {
    set ports [group_ports $patterns]
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        fail "no $side path through port group $name"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return [format "slack %s %s %.1f %s %s" $name [expr {$side eq "max" ? "setup" : "hold"}] {*}$worst]
}

# ----------------------------------------------------------------------------
#  Clock arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at each clock pin, derates included
proc arrivals {clock name pins} {
    if {[llength $pins] == 0} {
        fail "no clock pins of $clock in group $name"
    }
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "clock $clock does not reach [get_full_name $pin]"
        }
        lappend values $arrival
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "arrival %s %s %d %.1f %.1f %.1f %.1f" $clock $name [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc clock_pins_of {clock cells} {
    set wanted [dict create]
    foreach cell $cells {
        dict set wanted [get_full_name $cell] 1
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $wanted [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc port_register_cells {direction patterns} {
    set ports [group_ports $patterns]
    if {$direction eq "in"} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set cells {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1} {
            lappend cells $cell
        }
    }
    return $cells
}

if {$mode eq "func"} {
    set clk_groups [dict create \
        vertex_port [concat [port_register_cells in [dict get $inputs vertex_in]] \
                            [port_register_cells out [dict get $outputs vertex_out]]] \
        index_port  [concat [port_register_cells in [dict get $inputs index_in]] \
                            [port_register_cells out [dict get $outputs index_out]]] \
        setup_port  [concat [port_register_cells in [dict get $inputs setup_in]] \
                            [port_register_cells out [dict get $outputs setup_out]]] \
        regfile     [get_cells u_exec.u_regfile.*] \
        lanes       [get_cells u_exec.g_lane*]]
    dict set clk_groups all_ports [concat {*}[lmap group {vertex_port index_port setup_port} {dict get $clk_groups $group}]]

    dict for {name cells} $clk_groups {
        lappend lines [arrivals clk $name [clock_pins_of clk $cells]]
    }

    set fabric_cells [concat [port_register_cells in [dict get $inputs fabric_in]] \
                             [port_register_cells out [dict get $outputs fabric_out]]]
    lappend lines [arrivals hclk fabric_port [clock_pins_of hclk $fabric_cells]]

    # Every register and SRAM clock pin, as the clock tree check counts them
    foreach clock {clk hclk} {
        set pins [all_registers -clock $clock -clock_pins]
        foreach memory [get_cells -quiet -filter "is_memory"] {
            foreach pin [get_pins -quiet -of_objects $memory -filter "is_clock"] {
                if {$clock in [lmap item [get_property $pin clocks] {get_full_name $item}]} {
                    lappend pins $pin
                }
            }
        }
        lappend lines [arrivals $clock all [lsort -unique $pins]]
    }

    # Mean arrival and the register that the port budgets count from
    foreach clock {clk hclk} {
        set reference [at_mean_arrival $clock]
        set index [lsearch $reference -reference_pin]
        if {$index < 0} {
            fail "no reference pin for $clock: $reference"
        }
        set pin [lindex $reference [expr {$index + 1}]]
        lappend lines [format "reference %s %.1f %s" $clock [mean_clock_arrival $clock] [get_full_name $pin]]
    }
}

# ----------------------------------------------------------------------------
#  Port slack
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set timed_inputs  [dict keys $inputs]
    set timed_outputs [dict keys $outputs]
} else {
    set timed_inputs  {scan_in_clk scan_in_hclk}
    set timed_outputs {scan_out_clk scan_out_hclk}
}
foreach side {max min} {
    foreach name $timed_inputs {
        if {$name eq "core_reset" && $side eq "min"} continue
        lappend lines [group_slack $name in [dict get $inputs $name] $side]
    }
    foreach name $timed_outputs {
        lappend lines [group_slack $name out [dict get $outputs $name] $side]
    }
}

# ----------------------------------------------------------------------------
#  Scan enable
# ----------------------------------------------------------------------------

# The enable is held by case analysis in both modes, so it is timed here with
# the case analysis lifted, against the shift mode's input delay. Only paths
# captured by clk count, because that delay is given on clk and the crossing
# bounds would take the paths to hclk registers for crossings.
if {$mode eq "shift"} {
    unset_case_analysis $scan_enables
    foreach side {max min} {
        if {[catch {find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay $side \
                -group_path_count 1} paths]} {
            fail "cannot time scan_en: $paths"
        }
        if {[llength $paths] == 0} {
            fail "no $side path from scan_en to a clk register"
        }
        set path [lindex $paths 0]
        lappend lines [format "slack scan_enable %s %.1f %s %s" [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] scan_en [get_full_name [get_property $path endpoint]]]
    }

    # Delay of the enable's tree from the pin to the scan flops and clock
    # gates, the least early and the most late. The crossing exceptions take
    # the hold paths to hclk registers away, so only the late side reaches
    # every enable.
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    set enable_count [expr {[llength $scan_enables] + [llength $gate_enables]}]
    set spread {}
    foreach side {min max} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1]
        if {$side eq "max" && [llength $paths] != $enable_count} {
            fail "scan_en reaches [llength $paths] of $enable_count enables"
        }
        if {[llength $paths] == 0} {
            fail "no $side path from scan_en"
        }
        set delays {}
        foreach path $paths {
            set points [get_property $path points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        }
        lappend spread [tcl::mathfunc::$side {*}$delays]
    }
    lappend lines [format "enable %d %d %.1f %.1f" [llength $scan_enables] [llength $gate_enables] {*}$spread]

    # The enable is held again for the rest, as in the mode itself.
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
}

foreach side {max min} {
    set path [find_timing_paths -path_delay $side -group_path_count 1]
    lappend lines [format "worst %s %.1f" [expr {$side eq "max" ? "setup" : "hold"}] \
        [tcl::mathfunc::min {*}[lmap item $path {get_property $item slack}]]]
}

# ----------------------------------------------------------------------------
#  Clock gates
# ----------------------------------------------------------------------------

# Every clock gate's test enable must come from the scan enable port.
set gates [get_cells -filter "ref_name =~ ICG*"]
set from_port 0
foreach gate $gates {
    set sources [get_fanin -to [get_pins -of_objects $gate -filter "name == SE"] -startpoints_only -flat -trace_arcs all]
    if {"scan_en" in [lmap source $sources {get_full_name $source}]} {
        incr from_port
    }
}
lappend lines [format "gates %d %d %s" [llength $gates] $from_port \
    [lindex [lsort -unique [lmap gate $gates {get_property $gate ref_name}]] 0]]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
