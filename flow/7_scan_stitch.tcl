# ============================================================================
#  7_scan_stitch.tcl
#  Scan chains stitched by location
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

# ----------------------------------------------------------------------------
#  Chains by clock
# ----------------------------------------------------------------------------

# Each clock's scan flops are cut into stripes from west to east, one a chain,
# and each stripe is walked up and down in bands of rows.
set chains_of [dict create]
foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
}

dict for {clock chains} $chains_of {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops [list $inst {*}[$inst getLocation]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set share [expr {($count + [llength $chains] - 1) / [llength $chains]}]

    set index 0
    foreach chain $chains {
        set stripe [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        incr index

        set walk {}
        foreach flop $stripe {
            lassign $flop inst x y
            set row_band [expr {$y / $band}]
            set key [expr {$row_band % 2 ? -$x : $x}]
            lappend walk [list $inst $row_band $key]
        }
        set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
        set order [lmap step $walk {lindex $step 0}]

        # A synchronizer's first stage would pass a metastable value straight
        # to the scan output, so the last place goes to another flop.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set end [lindex $order $last]
            set order [concat [lreplace $order $last $last] [list $end]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $order {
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

        puts [format "Chain %d on %s: %d flops, last %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    }
}

save_stage 7_scan_stitch
