# ============================================================================
#  7_spare_cells.tcl
#  Spare cell clusters for metal-only changes
# ============================================================================

# The clusters are created after the scan stitch, so that neither the scan
# swap nor the stitch sees them, and placed at the points of a grid over the
# core. Detailed placement legalizes them with the rest and then fixes them
# (8_detail_place.tcl). doc/spec.rst, section 8.3, derives the mix and the
# grid.

source flow/common.tcl
load_stage 7_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
#  Places kept clear
# ----------------------------------------------------------------------------

# The SRAMs with their halos, and further on the strips under the M9 straps
# at the unit regions' inner edges, which the clock tree stage clears of cells
set halo [expr {round($sram_halo * $dbu)}]
set keep_out {}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        incr sram_count
    }
}

# ----------------------------------------------------------------------------
#  Cluster footprint
# ----------------------------------------------------------------------------

# A cluster holds tie cells enough that none drives more than the fanout set
# for them, and each gate's inputs share one tie.
proc tied_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}
set tie_of [dict create]
set tie_count 1
set load 0
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for spare kind $kind"
    }
    set pins [llength [tied_inputs $master]]
    if {$load + $pins > $spare_tie_fanout} {
        incr tie_count
        set load 0
    }
    incr load $pins
    dict set tie_of $kind [format "tie_%c" [expr {96 + $tie_count}]]
}
set members {}
for {set tie 1} {$tie <= $tie_count} {incr tie} {
    lappend members [format "tie_%c" [expr {96 + $tie}]] $spare_tie_cell
}
lappend members {*}$spare_cells

# The cells stand in two rows, the first half of the list in the lower row.
# Each entry is {kind master x y} relative to the cluster's lower left corner.
set count [expr {[llength $members] / 2}]
set footprint {}
set widths {0 0}
set index 0
foreach {kind master_name} $members {
    set master [$db findMaster $master_name]
    set row [expr {$index < ($count + 1) / 2 ? 0 : 1}]
    lappend footprint [list $kind $master [lindex $widths $row] [expr {$row * $row_height}]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    incr index
}
set cluster_width  [tcl::mathfunc::max {*}$widths]
set cluster_height [expr {2 * $row_height}]

# Legalization can shift a spare into a strip under the straps, where the
# clock tree stage would find a fixed cell under its blockage, so the strips
# are kept out with a margin on each side.
set strip_margin [expr {round($spare_strip_margin * $dbu)}]
foreach strip [strap_edge_strips] {
    lassign $strip region x0 y0 x1 y1
    lappend keep_out [list [expr {$x0 - $strip_margin}] $y0 [expr {$x1 + $strip_margin}] $y1]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The lower left corner of a cluster centered as near as possible to (x, y):
# on the site and row grid, inside the core, and clear of the kept-out
# places. A point over an SRAM moves sideways to the nearest free place at its
# height, which is a channel between SRAMs or the row's end, and only if there
# is none, down below the row. No two clusters overlap.
proc cluster_corner {x y} {
    set core $::core
    set w $::cluster_width
    set h $::cluster_height
    set candidates {}
    set xs [list [expr {$x - $w / 2}]]
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        lappend xs [expr {$bx0 - $w}] $bx1
    }
    set ys [list [expr {$y - $h / 2}]]
    foreach box $::keep_out {
        lappend ys [expr {[lindex $box 1] - $h}]
    }
    foreach raw_y $ys {
        foreach raw_x $xs {
            foreach snap {floor ceil} {
                set sites [expr {double($raw_x - [$core xMin]) / $::site_width}]
                set rows  [expr {double($raw_y - [$core yMin]) / $::row_height}]
                set sites [expr {$snap eq "floor" ? floor($sites) : ceil($sites)}]
                set rows  [expr {$snap eq "floor" ? floor($rows) : ceil($rows)}]
                set cx [expr {[$core xMin] + int($sites) * $::site_width}]
                set cy [expr {[$core yMin] + int($rows) * $::row_height}]
                set cx [expr {min(max($cx, [$core xMin]), [$core xMax] - $w)}]
                set cy [expr {min(max($cy, [$core yMin]), [$core yMax] - $h)}]
                if {[overlaps $cx $cy [expr {$cx + $w}] [expr {$cy + $h}]]} continue
                set cost [expr {abs($cx + $w / 2 - $x) + 4 * abs($cy + $h / 2 - $y)}]
                lappend candidates [list $cost $cx $cy]
            }
        }
    }
    if {![llength $candidates]} {
        error "no free place for a spare cluster near ($x, $y)"
    }
    return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

# ----------------------------------------------------------------------------
#  Clusters
# ----------------------------------------------------------------------------

set clock_nets [dict create]
foreach clock_port {clk hclk} {
    set net [[$block findBTerm $clock_port] getNet]
    if {$net eq "NULL"} {
        error "the clock port $clock_port has no net"
    }
    dict set clock_nets $clock_port $net
}
set ahb_box [lindex [[$block findRegion u_ahb] getBoundaries] 0]

set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set report [open $report_dir/spare_cells.rpt w]
puts $report [format "Spare clusters: %d columns of %.2f um, %d rows of %.2f um, %d cells each with the tie cells" \
    $spare_columns [expr {$pitch_x / $dbu}] $spare_rows [expr {$pitch_y / $dbu}] $count]
puts $report [format "%-10s %8s %8s %8s %8s %-8s %s" cluster grid_x grid_y x y clock region]

# Within the SRAM row's height a grid point is replaced by one in the middle
# of each channel between SRAMs, since the channels' registers lie further
# from the grid than any other cell.
set srams [lsort -integer -index 0 [lrange $keep_out 0 [expr {$sram_count - 1}]]]
set row_west  [lindex $srams 0 0]
set row_south [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 1}]]
set row_north [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 3}]]
set channels {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    if {[lindex $right 0] - [lindex $left 2] >= $cluster_width} {
        lappend channels [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
}

# West of the row, the columns are spread evenly up to the row's end at no
# more than the grid's pitch.
set west_columns [expr {int(ceil(double($row_west - [$core xMin]) / $pitch_x))}]
set west_pitch   [expr {double($row_west - [$core xMin]) / $west_columns}]

set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {$grid_y < $row_south || $grid_y > $row_north} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend points [list [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] $grid_y]
        }
        continue
    }
    for {set column 0} {$column < $west_columns} {incr column} {
        lappend points [list [expr {round([$core xMin] + ($column + 0.5) * $west_pitch)}] $grid_y]
    }
    foreach channel $channels {
        lappend points [list $channel $grid_y]
    }
}

set cluster 0
foreach point $points {
    lassign $point grid_x grid_y
    lassign [cluster_corner $grid_x $grid_y] x0 y0
    lappend keep_out [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
    set name [format "%s%02d" $spare_prefix $cluster]
    set center_x [expr {$x0 + $cluster_width / 2}]
    set center_y [expr {$y0 + $cluster_height / 2}]

    # The flop is clocked from the fabric tree inside the AHB slave's
    # region, and from the core tree everywhere else.
    set clock_port clk
    if {$center_x >= [$ahb_box xMin] && $center_x <= [$ahb_box xMax] &&
        $center_y >= [$ahb_box yMin] && $center_y <= [$ahb_box yMax]} {
        set clock_port hclk
    }

    # A cluster inside a unit region joins its group, which legalization
    # would otherwise push it out of.
    set group "NULL"
    foreach candidate [$block getGroups] {
        set box [lindex [[$candidate getRegion] getBoundaries] 0]
        if {$center_x >= [$box xMin] && $center_x <= [$box xMax] &&
            $center_y >= [$box yMin] && $center_y <= [$box yMax]} {
            set group $candidate
        }
    }

    set tie_nets [dict create]
    for {set tie 1} {$tie <= $tie_count} {incr tie} {
        set tie_kind [format "tie_%c" [expr {96 + $tie}]]
        set net [odb::dbNet_create $block "${name}_low_[string index $tie_kind end]"]
        $net setSigType SIGNAL
        dict set tie_nets $tie_kind $net
    }
    foreach member $footprint {
        lassign $member kind master dx dy
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
        $inst setOrient [expr {(($y0 + $dy - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[dict exists $tie_nets $kind]} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect [dict get $tie_nets $kind]
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect [dict get $clock_nets $clock_port]
                } else {
                    $iterm connect [dict get $tie_nets [dict get $tie_of $kind]]
                }
            }
        }

        # A dont_touch flop would stop the clock tree builder.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [dict values $tie_nets] {
        $net setDoNotTouch 1
    }
    puts $report [format "%-10s %8.2f %8.2f %8.2f %8.2f %-8s %s" $name \
        [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $clock_port \
        [expr {$group eq "NULL" ? "-" : [$group getName]}]]
    incr cluster
}
close $report
puts "Spare clusters placed: $cluster, [expr {$cluster * $count}] cells"

global_connect
save_stage 7_spare_cells
