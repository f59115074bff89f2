# ============================================================================
#  5_scan_swap.tcl
#  Every flop swapped for its scan twin
# ============================================================================

source flow/common.tcl
load_stage 4_power

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

# The scan flop has two pins more than the plain one, so it is a new instance
# that takes over the name, connections and region of the old one. The scan
# input stays open until the chains are stitched after placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swaps $master_name]} {
        if {[string match DFF* $master_name]} {
            lappend left [$inst getName]
        }
        continue
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master_name]] "$name.scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

global_connect

puts "Swapped $swapped flops for scan flops"
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}

save_stage 5_scan_swap
