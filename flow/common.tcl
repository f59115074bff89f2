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
