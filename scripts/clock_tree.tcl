# ============================================================================
#  clock_tree.tcl
#  Core clock insertion delay and skew at SS
# ============================================================================

# Inputs come from the environment, because the router takes no script
# arguments: CLOCK_TREE_DB (an .odb or .def with a built tree), and optionally
# CLOCK_TREE_SPEF and CLOCK_TREE_CLOCK (default clk).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

set database    [setting CLOCK_TREE_DB build/flow/9_cts.odb]
set spef        [setting CLOCK_TREE_SPEF ""]
set clock_name  [setting CLOCK_TREE_CLOCK clk]
set max_latency 350
set max_skew    80

# ----------------------------------------------------------------------------
#  Design and constraints
# ----------------------------------------------------------------------------

if {![file exists $database]} {
    fail "no database $database"
}
if {$spef ne "" && ![file exists $spef]} {
    fail "no parasitics $spef"
}

if {[catch {
    source flow/common.tcl
    read_timing_views
    if {[file extension $database] eq ".def"} {
        read_physical_views
        read_def $database
    } else {
        read_db $database
    }
    read_constraints
} message]} {
    fail "cannot load $database: $message"
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "no clock $clock_name in the constraints"
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_routing_layers -signal $min_route_layer-$max_route_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
#  Tree present
# ----------------------------------------------------------------------------

# Before clock tree synthesis the port net reaches every register directly.
set source_pins [get_property $clock sources]
set root_loads 0
foreach source $source_pins {
    set net [get_nets -quiet -of_objects $source]
    if {[llength $net] == 0} {
        fail "clock source [get_full_name $source] has no net"
    }
    incr root_loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
if {$root_loads > 16} {
    fail "no tree on $clock_name: its port net has $root_loads loads"
}

# ----------------------------------------------------------------------------
#  Register and SRAM clock pins
# ----------------------------------------------------------------------------

set sinks [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach memory [get_cells -quiet -filter "is_memory"] {
    foreach pin [get_pins -quiet -of_objects $memory -filter "is_clock"] {
        set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {$clock_name in $clocks} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
if {[dict size $sinks] == 0} {
    fail "no register clock pins on $clock_name"
}

# ----------------------------------------------------------------------------
#  Latency and skew
# ----------------------------------------------------------------------------

# Latency is the late arrival of the rising edge at each pin, derates
# included, as the clock is propagated from its port.
set earliest ""
set latest ""
set unreached {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached $name
        continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}
if {[llength $unreached] > 0} {
    fail "[llength $unreached] clock pins not reached by $clock_name, first [lindex $unreached 0]"
}

set latency [lindex $latest 0]
set skew    [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "Clock %s, %d register and SRAM clock pins, parasitics %s" \
    $clock_name [dict size $sinks] $parasitics]
puts [format "  %-16s %7.1f ps  %s" "earliest arrival" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "  %-16s %7.1f ps  %s (limit %s ps)" "insertion delay" $latency [lindex $latest 1] $max_latency]
puts [format "  %-16s %7.1f ps  (limit %s ps)" "skew" $skew $max_skew]

set misses {}
if {$latency > $max_latency} {
    lappend misses [format "insertion delay %.1f ps over %s" $latency $max_latency]
}
if {$skew > $max_skew} {
    lappend misses [format "skew %.1f ps over %s" $skew $max_skew]
}
if {[llength $misses] > 0} {
    fail [join $misses ", "]
}
puts [format "clock_tree: PASS insertion delay %.1f ps, skew %.1f ps" $latency $skew]
exit 0
