# ============================================================================
#  7_scan_stitch.tcl
#  Scan chains stitched by clock branch and location
# ============================================================================

source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_band * $dbu)}]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
        $iterm connect $net
    }
    return $net
}

# The clock gate that drives a flop's clock pin, or the clock port for a flop
# on the ungated tree. No tree exists yet, so the pin's net has one of the two
# as its driver.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
            if {![string match ICG* [[$driver getMaster] getName]]} {
                error "[$inst getName] is clocked through [$driver getName], not a clock gate"
            }
            return [$driver getName]
        }
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        error "[$inst getName] has no clock gate or clock port on its clock pin"
    }
    return [[lindex $ports 0] getName]
}

# Flops walked up and down the core in bands of rows
proc band_walk {flops band} {
    set walk {}
    foreach flop $flops {
        lassign $flop inst x y
        set row_band [expr {$y / $band}]
        set key [expr {$row_band % 2 ? -$x : $x}]
        lappend walk [list $inst $row_band $key $x $y]
    }
    return [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
}

proc distance {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# ----------------------------------------------------------------------------
#  Flops by clock and branch
# ----------------------------------------------------------------------------

set chains_of [dict create]
foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
}

dict for {clock chains} $chains_of {
    set branches [dict create]
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend branches [clock_branch $inst] [list $inst {*}[$inst getLocation]]
        }
    }

    # ------------------------------------------------------------------------
    #  Order of the branches
    # ------------------------------------------------------------------------

    # Each branch is walked on its own. From the first chain's scan input on,
    # the next branch is the one whose walk starts nearest the end of the last.
    set walks [dict create]
    dict for {branch flops} $branches {
        dict set walks $branch [band_walk $flops $band]
    }
    set start [[[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox] xMin]
    set here [list $start [[$block getCoreArea] yMin]]
    set order {}
    set runs {}
    while {[dict size $walks]} {
        set nearest ""
        dict for {branch walk} $walks {
            set reach [distance {*}$here {*}[lrange [lindex $walk 0] 3 4]]
            if {$nearest eq "" || $reach < $best} {
                set nearest $branch
                set best $reach
            }
        }
        set walk [dict get $walks $nearest]
        dict unset walks $nearest
        foreach step $walk {
            lappend order [lindex $step 0]
            lappend runs $nearest
        }
        set here [lrange [lindex $walk end] 3 4]
    }

    # ------------------------------------------------------------------------
    #  Chains cut from the order
    # ------------------------------------------------------------------------

    # The chains take equal shares, so a branch is split only where one chain
    # ends and the next begins. A synchronizer's first stage would pass a
    # metastable value straight to the scan output, so a chain that would end
    # on one ends on the nearest other flop of the same branch run instead.
    set count [llength $order]
    set chain_count [llength $chains]
    set index 0
    foreach chain $chains {
        set first [expr {$index * $count / $chain_count}]
        incr index
        set last [expr {$index * $count / $chain_count - 1}]

        set end $last
        while {$end > $first && [string match $sync_first_stage [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {[lindex $runs $end] ne [lindex $runs $last]} {
            error "chain $chain would end on a synchronizer's first stage"
        }
        if {$end < $last} {
            set moved [lindex $order $end]
            set order [linsert [lreplace $order $end $end] $last $moved]
        }
        set members [lrange $order $first $last]

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[llength [$driver getITerms]] <= 3} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $tied
        }

        set chain_runs [lrange $runs $first $last]
        set crossings 0
        foreach previous [lrange $chain_runs 0 end-1] next [lrange $chain_runs 1 end] {
            if {$previous ne $next} {
                incr crossings
            }
        }
        puts [format "Chain %d on %s: %d flops, %d branches, %d crossings, last %s" $chain $clock \
            [llength $members] [llength [lsort -unique $chain_runs]] $crossings [[lindex $members end] getName]]
    }
}

save_stage 7_scan_stitch
