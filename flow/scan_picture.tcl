# ============================================================================
#  scan_picture.tcl
#  Picture of the scan flops colored by chain
# ============================================================================

source flow/common.tcl
read_physical_views
read_timing_views

set def_file $flow_dir/8_detail_place.def
if {[info exists ::env(SCAN_DEF)]} {
    set def_file $::env(SCAN_DEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------

# The flop whose scan input a hop reaches, or "end" at the chain's scan
# output. Placement and hold repair may have buffered the hop, so buffers are
# followed to their outputs.
proc next_on_chain {net scan_out} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                return end
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return ""
}

# Spare flops hold SI and SE on a tie net and stand in no chain. They are
# kept apart and stay grey.
set scan_flops  [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        dict set spare_flops [$inst getName] 1
    } else {
        dict set scan_flops [$inst getName] ""
    }
}

# Each chain takes the highlight group of its own number.
foreach chain [lsort -integer [dict keys $scan_chains]] {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$scan_in is missing or not connected"
    }
    set net [$bterm getNet]

    set count 0
    while {true} {
        set flop [next_on_chain $net $scan_out]
        if {$flop eq "end"} break
        if {$flop eq ""} {
            error "chain $chain stops after $count flops and does not reach $scan_out"
        }
        set name [$flop getName]
        if {[dict exists $spare_flops $name]} {
            error "chain $chain runs through the spare flop $name"
        }
        if {![dict exists $scan_flops $name]} {
            error "chain $chain runs through $name, which is not a scan flop"
        }
        if {[dict get $scan_flops $name] ne ""} {
            error "chain $chain reaches $name, already in chain [dict get $scan_flops $name]"
        }
        dict set scan_flops $name $chain
        gui::highlight_inst $name $chain
        incr count
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at $name, whose QN is not connected"
        }
    }
    puts [format "Chain %d on %-4s %5d flops highlighted" $chain [dict get $scan_chains $chain] $count]
}

set unchained [dict keys [dict filter $scan_flops value ""]]
if {[llength $unchained]} {
    error "[llength $unchained] scan flops are in no chain, such as [lrange $unchained 0 2]"
}
puts "Scan flops: [dict size $scan_flops], all in a chain"
puts "Spare flops: [dict size $spare_flops], in no chain and drawn grey"

# ----------------------------------------------------------------------------
#  Chain numbers
# ----------------------------------------------------------------------------

# Each chain's number stands below the die at its scan input, in the color of
# its highlight group.
set group_colors {green yellow cyan magenta red dark_green dark_magenta blue}
foreach chain [dict keys $scan_chains] {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    add_label -position [list $x -3] -anchor center -color [lindex $group_colors $chain] -size 14 $chain
}

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

# Only the flops are drawn, grey under their highlight, which brightens its
# color. The viewer knows a cell as sequential only from its timing view.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::fit

set image $report_dir/scan_chains_full.png
if {[info exists ::env(SCAN_IMAGE)]} {
    set image $::env(SCAN_IMAGE)
}
set die   [$block getDieArea]
set start [clock seconds]
save_image -resolution 0.2 \
    -area [list 0 -6 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $image
if {![file exists $image] || [file mtime $image] < $start} {
    error "$image was not written"
}
puts "Picture: $image"
