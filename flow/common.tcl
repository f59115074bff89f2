# ============================================================================
#  common.tcl
#  Loading and saving of layout stages
# ============================================================================

source flow/settings.tcl

set_thread_count $thread_count
file mkdir $flow_dir $report_dir

proc read_timing_views {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach file $::cell_lefs {
        read_lef $file
    }
    foreach master $::sram_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
}

# Every object query of the constraints must match, so that a renamed port or
# register stops the flow instead of leaving a path untimed.
proc strict_query {query args} {
    set found [uplevel 1 [list ::strict::$query {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
        error "$query $args matches nothing"
    }
    return $found
}

proc read_constraints {} {
    namespace eval ::strict {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict::$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::strict::$query ::$query
    }
    if {$failed} {
        error $message
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {name} {
    read_timing_views
    read_db $::flow_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# The SRAM row along the north edge, ending at the east side of the core, as
# {instance x y orientation} in database units. Pairs face each other across a
# shared channel, the first in FN (pins east) and the second in N (pins west).
proc sram_row_layout {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set halo    [expr {round($::sram_halo * $dbu)}]
    set channel [expr {round($::sram_channel * $dbu)}]
    set site_step [expr {round(0.054 * $dbu)}]
    set row_step  [expr {round(2.16 * $dbu)}]

    set width 0
    set height 0
    foreach name $::sram_row {
        set master [[$block findInst $name] getMaster]
        incr width [$master getWidth]
        set height [expr {max($height, [$master getHeight])}]
    }
    set pairs [expr {[llength $::sram_row] / 2}]
    incr width [expr {$pairs * ($channel + 2 * $halo)}]

    # M4 pins land on their tracks when the row sits on a 2.16 um step.
    set x [expr {[$core xMax] - $width}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    set y [expr {(([$core yMax] - $height) / $row_step) * $row_step}]

    set layout {}
    foreach {first second} $::sram_row {
        set first_master  [[$block findInst $first] getMaster]
        set second_master [[$block findInst $second] getMaster]
        incr x $halo
        lappend layout [list $first $x [expr {$y + $height - [$first_master getHeight]}] MY]
        incr x [expr {[$first_master getWidth] + $channel}]
        lappend layout [list $second $x [expr {$y + $height - [$second_master getHeight]}] R0]
        incr x [expr {[$second_master getWidth] + $halo}]
    }
    return $layout
}

# The strips of a unit region's inner edges that lie under the M9 straps
# standing within the guard of the edge, as {region x0 y0 x1 y1} in database
# units. The clock tree stage keeps every cell out of them, and the spare cells
# are placed clear of them.
proc strap_edge_strips {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set guard  [expr {round($::strap_guard * $dbu)}]
    set margin [expr {round($::strap_keepout * $dbu)}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::strap_layer} {
                    lappend straps [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    set strips {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach edge [list [$box xMin] [$box xMax]] {
            if {$edge == [$core xMin] || $edge == [$core xMax]} continue
            set near {}
            foreach strap $straps {
                lassign $strap x0 x1
                if {abs(($x0 + $x1) / 2 - $edge) <= $guard} {
                    lappend near $x0 $x1
                }
            }
            if {![llength $near]} continue
            lappend strips [list [$region getName] \
                [expr {[tcl::mathfunc::min {*}$near] - $margin}] [$box yMin] \
                [expr {[tcl::mathfunc::max {*}$near] + $margin}] [$box yMax]]
        }
    }
    return $strips
}

# Every endpoint and port must be timed, and every supply pin connected.
proc check_timed {} {
    set file $::report_dir/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string match *Warning* $text]} {
        error "untimed paths:\n$text"
    }
}

proc check_supplies {} {
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ----------------------------------------------------------------------------
#  Stages from the clock tree on
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF as well, so both corners are loaded.
proc load_corner_stage {name} {
    define_corners slow fast
    foreach file $::liberty_files {
        read_liberty -corner slow $file
    }
    foreach file $::fast_liberty_files {
        read_liberty -corner fast $file
    }
    read_db $::flow_dir/$name.odb
    read_constraints
    set_wire_rc -clock -layer $::clock_wire_layer
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Insertion delay and skew of a clock at SS: the late arrival of the rising
# edge at every register and SRAM clock pin, derates included.
proc clock_arrivals {clock_name} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter is_memory] -filter is_clock] {
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    set earliest {}
    set latest {}
    foreach pin [dict values $pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    return [join [list \
        [format "Clock %s, %d register and SRAM clock pins" $clock_name [dict size $pins]] \
        [format "  earliest arrival  %6.1f ps  %s" {*}$earliest] \
        [format "  insertion delay   %6.1f ps  %s" {*}$latest] \
        [format "  skew              %6.1f ps" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]] \n]
}

# Slack at both corners, clock arrivals, cell area and the SLVT share.
proc report_stage {name} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    lappend lines [clock_arrivals clk] [clock_arrivals hclk]

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    lappend lines [format "SLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

    set summary [join $lines \n]
    puts $summary
    set file $::report_dir/$name.rpt
    set channel [open $file w]
    puts $channel $summary
    close $channel
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 \
        -fields {slew cap fanout} -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
        -fields {slew cap fanout} -format full_clock_expanded >> $file
}

# Violations listed in a report of the detailed router
proc count_violations {file} {
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}
