# ============================================================================
#  2_pins.tcl
#  Port placement by edge
# ============================================================================

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
#  Core clock and scan
# ----------------------------------------------------------------------------

# The shader engine's clock spine ends at the south-west corner.
place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list $core_margin 0] -force_to_die_boundary

# Scan pins are spread along the south edge, one pair a chain, so that each
# chain can take the stripe of the core above its pins.
set chain_count [expr {[llength $scan_chains] / 2}]
set chain_pitch [expr {($die_width - 2 * $core_margin) / $chain_count}]
set slot 0
foreach {chain clock} $scan_chains {
    set x [expr {$core_margin + ($slot + 0.5) * $chain_pitch}]
    incr slot
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
place_pin -pin_name $scan_enable -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# ----------------------------------------------------------------------------
#  Data ports
# ----------------------------------------------------------------------------

set west_pins   [port_names {rst_n vtx_* idx_*}]
set east_pins   [port_names {tri_*}]
set fabric_pins [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]

set fabric_end [expr {$fabric_pin_span * $die_width}]

set_io_pin_constraint -pin_names $west_pins   -region left:*
set_io_pin_constraint -pin_names $east_pins   -region right:*
set_io_pin_constraint -pin_names $fabric_pins -region top:0-$fabric_end

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
