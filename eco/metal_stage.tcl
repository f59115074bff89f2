# ============================================================================
#  metal_stage.tcl
#  ECO 2 connections on release 1.4's routed database
# ============================================================================

source eco/metal_common.tcl

read_db $base_dir/final.odb
set block [ord::get_db_block]

lassign [apply_connections $block [read_connections $connections_file]] changed joined
write_names $changed_nets_file $changed
write_names $joined_nets_file $joined
write_def $flow_dir/patched.def

# Nets freed from the hold are held nets that wall in a pin which a changed
# net must leave. They are rerouted with their wires kept, so the router can
# move them aside, and they count as rerouted though their pins do not change.
set freed {}
if {$freed_source ne ""} {
    foreach name [read_names $freed_source] {
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            error "no net $name to free"
        }
        if {[$net getName] in $changed || [$net isSpecial]} {
            error "$name is changed or a supply net, and cannot be freed"
        }
        lappend freed [$net getName]
    }
}
write_names $freed_nets_file [lsort $freed]
write_names $rerouted_nets_file [lsort [concat $changed $freed]]

puts "[llength $changed] nets change, of which [llength $joined] only gain pins:\n  [join $changed "\n  "]"
puts "[llength $freed] nets are freed from the hold: $freed"
puts "Connection edit took [elapsed]"
