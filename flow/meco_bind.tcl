source flow/settings.tcl
source flow/load.tcl

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "meco-bind: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "meco-bind: no net $name"
    }
    return $net
}

# cells and masters before the change
set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# edits
# A dont_touch spare refuses new connections, so it is freed before its pins move.
set lines [split [string trim [read [open $::env(EDITS)]]] "\n"]
foreach line $lines {
    if {[lindex $line 0] eq "free"} {
        [find_inst [lindex $line 1]] setDoNotTouch 0
    }
}
set changed {}
set counts [dict create net 0 disconnect 0 connect 0 free 0 rename 0]
foreach line $lines {
    set words [split $line " "]
    set kind [lindex $words 0]
    dict incr counts $kind
    switch -- $kind {
        net {
            odb::dbNet_create $block [lindex $words 1]
            dict set changed [lindex $words 1] 1
        }
        disconnect {
            set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "meco-bind: [lindex $words 1]/[lindex $words 2] has no net"
            }
            dict set changed [$net getName] 1
            $iterm disconnect
        }
        connect {
            set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
            if {[$iterm getNet] ne "NULL"} {
                error "meco-bind: [lindex $words 1]/[lindex $words 2] is still on [[$iterm getNet] getName]"
            }
            set net [find_net [lindex $words 3]]
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        free {
        }
        rename {
            set net [find_net [lindex $words 1]]
            set name [lindex $words 2]
            if {[dict exists $changed [$net getName]]} {
                dict unset changed [$net getName]
                dict set changed $name 1
            }
            $net rename $name
        }
        default {
            error "meco-bind: unknown edit '$line'"
        }
    }
}

# no cell added, removed, moved or resized
set after 0
foreach inst [$block getInsts] {
    incr after
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "meco-bind: cell $name was added"
    }
    lassign [$inst getLocation] x y
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
        error "meco-bind: cell $name was moved or resized"
    }
}
if {$after != [dict size $before]} {
    error "meco-bind: [expr {[dict size $before] - $after}] cells were removed"
}

# the changed nets lose their wiring, and every pin keeps a net with a driver
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1 && [llength [$net getITerms]] > 0} {
        error "meco-bind: net $name has $drivers drivers"
    }
}
set out [open $::env(CHANGED_NETS) w]
puts $out [join $names "\n"]
close $out

write_def $::env(OUTPUT_DEF)
write_db $::env(OUTPUT_DB)
puts "meco-bind: [dict get $counts free] spares bound, [dict get $counts net] nets created,\
    [dict get $counts connect] pins connected, [llength $names] nets to route, no cell added, removed, moved or resized"
