# ============================================================================
#  metal_common.tcl
#  Folders and lookups of the metal-only stage
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
#  Folders
# ----------------------------------------------------------------------------

# The stage starts from release 1.4's finished layout and writes into a folder
# of its own, so that release 1.4's build stays as it is.
proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set base_dir         [environment ECO_BASE_DIR build/flow]
set flow_dir         [environment ECO_FLOW_DIR build/eco/flow]
set report_dir       $flow_dir/reports
set connections_file [environment ECO_CONNECTIONS build/eco/patch/connections.tsv]
set freed_source     [environment ECO_FREED_NETS ""]
set net_prefix       [environment ECO_NET_PREFIX eco2_]
file mkdir $flow_dir $report_dir

set changed_nets_file  $flow_dir/changed_nets.txt
set joined_nets_file   $flow_dir/joined_nets.txt
set freed_nets_file    $flow_dir/freed_nets.txt
set rerouted_nets_file $flow_dir/rerouted_nets.txt

set start_time [clock milliseconds]

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# ----------------------------------------------------------------------------
#  Names
# ----------------------------------------------------------------------------

# The DEF escapes the brackets of internal nets but not those of port nets, and
# the database keeps each name as the DEF wrote it.
proc find_net {block name} {
    set plain [string map {\\ ""} $name]
    set escaped [string map {[ \\[ ] \\]} $plain]
    foreach candidate [list $name $plain $escaped] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc read_names {file} {
    if {![file exists $file]} {
        error "no file $file"
    }
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

proc write_names {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

# ----------------------------------------------------------------------------
#  Connection list
# ----------------------------------------------------------------------------

proc read_connections {file} {
    if {![file exists $file]} {
        error "no connection list $file"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set rows {}
    set header ""
    foreach line $lines {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {instance pin net}} {
                error "$file: header is '$line', not instance, pin and net"
            }
            continue
        }
        if {[llength $fields] != 3} {
            error "$file: '$line' does not have three fields"
        }
        lappend rows $fields
    }
    if {[llength $rows] == 0} {
        error "$file lists no connection"
    }
    return $rows
}

# Each listed pin leaves its net and joins the named one. The nets whose pins
# change are returned by name, and with them the nets of the base layout that
# only gain pins. The database refuses to reconnect a dont_touch cell or net,
# so the flag is lifted for the edit and put back.
proc apply_connections {block rows} {
    set lifted {}
    set changed [dict create]
    set created {}
    set left {}
    set moved [dict create]

    foreach row $rows {
        lassign $row inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "$inst_name has no pin $pin_name"
        }
        set pin "[$inst getName]/$pin_name"
        if {[dict exists $moved $pin]} {
            error "$pin is listed twice"
        }
        dict set moved $pin $net_name
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            error "$pin is a supply pin"
        }

        set net [find_net $block $net_name]
        if {$net eq "NULL"} {
            if {![string match ${::net_prefix}* $net_name]} {
                error "no net $net_name, and only nets named ${::net_prefix}* are new"
            }
            set net [odb::dbNet_create $block $net_name]
            lappend created $net_name
        } elseif {[string match ${::net_prefix}* $net_name] && $net_name ni $created} {
            error "new net $net_name exists in the base layout"
        }

        set old [$iterm getNet]
        if {$old eq $net} {
            error "$pin is on $net_name already"
        }
        foreach object [list $inst $net $old] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend lifted $object
            }
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set changed [$old getName] $old
            lappend left [$old getName]
        }
        $iterm connect $net
        dict set changed [$net getName] $net
        puts [format "%-28s %-22s -> %s" $pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
    }
    foreach object $lifted {
        $object setDoNotTouch 1
    }

    # A net with two drivers, or with loads and none, stops the stage.
    foreach name [dict keys $changed] {
        set net [dict get $changed $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1} {
            error "$name has $drivers drivers"
        }
        if {$drivers == 0 && $loads > 0} {
            error "$name has $loads loads and no driver"
        }
    }

    set joined {}
    foreach name [dict keys $changed] {
        if {$name ni $created && $name ni $left} {
            lappend joined $name
        }
    }
    puts "Moved [dict size $moved] pins and created [llength $created] nets"
    return [list [lsort [dict keys $changed]] [lsort $joined]]
}
