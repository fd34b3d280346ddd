source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl
source flow/eco_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT_DB)]
set summary [open $reports/eco.txt w]

set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
timing_reports $reports before_
puts $summary [format "before setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The database keeps the netlist's escaped brackets in cell and net names, so added names get them too.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc real_loads {net} {
    global antenna_diode
    set pins {}
    foreach iterm [loads $net] {
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_cell {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Each net's pins, to find the nets whose wiring the patch changes.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set pins_before [net_pins $block]

global_route -start_incremental

# patch
# The patch lists the cells of the changed registers' fan-in cones from the synthesized netlist of
# the patched RTL. Nets at the cone's edge are the database's own: the net of a kept cell's output,
# or a port's net inside its port buffer.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "patch: no port $name"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set pins [loads $net]
        if {[llength $pins] == 1 && [buffer_cell [[lindex $pins 0] getInst]]} {
            return [[[[lindex $pins 0] getInst] findITerm X] getNet]
        }
        return $net
    }
    set source [driver $net]
    if {$source ne "NULL" && [buffer_cell [$source getInst]]} {
        return [[[$source getInst] findITerm A] getNet]
    }
    return $net
}

# the old fan-in cones of the changed pins, through combinational cells
set old_cone [dict create]
set file [open $::env(PATCH)]
set stack {}
foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] ne "input"} continue
    lassign $line - name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net ne "NULL"} {
        lappend stack $net
    }
}
close $file
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set source [driver $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    if {[dict exists $old_cone [$inst getName]] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    dict set old_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend stack [$iterm getNet]
        }
    }
}

set edge_nets [dict create]
set added {}
set new_flops {}
set file [open $::env(PATCH)]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
    switch -- [lindex $line 0] {
        port {
            lassign $line - name port
            dict set edge_nets $name [port_net $block $port]
        }
        drive {
            lassign $line - name cell pin
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                error "patch: the database has no net on $cell/$pin"
            }
            dict set edge_nets $name [[$inst findITerm $pin] getNet]
        }
    }
}

foreach line $lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line - name master
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
        set scan 1
    } else {
        set scan 0
    }
    if {[$block findInst $name] ne "NULL"} {
        error "patch: the database already has a cell $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend added $inst
    if {$scan} {
        lappend new_flops $inst
    }
}

proc patch_net {name} {
    global block edge_nets
    if {[dict exists $edge_nets $name]} {
        return [dict get $edge_nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

# The clock and scan enable pins of the new cells join their trees once the cells have places.
set clock_net [dict get $edge_nets eco_core_clk]
set enable_net [dict get $edge_nets eco_scan_en]
set clock_pins {}
foreach line $lines {
    switch -- [lindex $line 0] {
        pin {
            lassign $line - name pin net
            set iterm [[$block findInst $name] findITerm $pin]
            if {$net eq "eco_core_clk"} {
                lappend clock_pins $iterm
            } else {
                $iterm connect [patch_net $net]
            }
        }
        input {
            lassign $line - name pin net
            set iterm [[$block findInst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [patch_net $net]
        }
        tied {
            lassign $line - name pin master
            # repair may have put buffers and inverters after the tie cell
            set source [driver [[[$block findInst $name] findITerm $pin] getNet]]
            set inverted 0
            while {$source ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName] -> kind]} {
                set inverted [expr {$inverted ^ ($kind eq "inv")}]
                set source [driver [[[$source getInst] findITerm A] getNet]]
            }
            set value [expr {$master eq "sg13g2_tiehi"}]
            if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne \
                    [expr {$value ^ $inverted ? "sg13g2_tiehi" : "sg13g2_tielo"}]} {
                error "patch: $name/$pin is not on a $master in the database"
            }
        }
    }
}
foreach inst $new_flops {
    [$inst findITerm SCE] connect $enable_net
}
puts $summary "patch: [llength $added] cells, [llength $new_flops] of them flops"

# dead logic
# Cells that drive nothing any more are removed, and so on back through their inputs, with the
# antenna diodes of the nets that they leave without a driver. Registers, macros, clock gates and
# cells without an output stay. Every removed cell must lie in the old fan-in cone of a changed pin.
set removed 0
set removed_names {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$master getType] ne "CORE"} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [real_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$outputs == 0 || $used} continue
        if {![dict exists $old_cone [$inst getName]]} {
            error "sweep: [$inst getName] drives nothing but lies in no changed cone"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
        foreach net $nets {
            if {[llength [$net getBTerms]] > 0 || [driver $net] ne "NULL"} continue
            if {[llength [real_loads $net]] > 0} continue
            foreach iterm [$net getITerms] {
                lappend removed_names [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
            odb::dbNet_destroy $net
        }
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts $summary "dead cells removed: $removed"
set file [open $reports/removed.txt w]
puts $file [join [lsort $removed_names] \n]
close $file

# first places
# Each added cell starts at the mean of the pins that it connects to, with the placed cells held,
# and the mean is taken again a few times so that cells joined only to added cells follow.
proc pin_point {iterm} {
    return [centre [$iterm getInst]]
}
foreach inst $added {
    $inst setLocation 0 0
}
set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$net eq $enable_net} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[lsearch -exact $added $peer] >= 0 && ![dict exists $placed $peer]} continue
                lassign [pin_point $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            dict set placed $inst 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} {
        error "patch: [$inst getName] connects to nothing with a place"
    }
    $inst setPlacementStatus PLACED
}

# port taps
# Added loads on a stream port's net hang behind a buffer of their own beside the port buffer, so the
# port's timed path sees one small load more and no long wire.
set taps 0
foreach line $lines {
    if {[lindex $line 0] ne "port"} continue
    lassign $line - name port
    if {$port in [list $core_clock $scan_enable]} continue
    set net [dict get $edge_nets $name]
    set fresh {}
    foreach iterm [real_loads $net] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend fresh $iterm
        }
    }
    if {[llength $fresh] == 0} continue
    set bterm [$block findBTerm $port]
    set anchor [expr {[$bterm getIoType] eq "INPUT" ? [lindex [real_loads [$bterm getNet]] 0] : [driver [$bterm getNet]]}]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] "eco_tap_[incr taps]"]
    lappend added $buffer
    set output [odb::dbNet_create $block "eco_tap_${taps}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $fresh {
        $iterm connect $output
    }
    $buffer setLocation {*}[centre [$anchor getInst]]
    $buffer setPlacementStatus PLACED
}
puts $summary "port taps $taps"

# fanout
# A net that the patch leaves with more loads than the limit gives its added loads to a net of its
# own buffer tree that has room, the nearest to each load. Where no net of the tree has room, added
# buffers take the added loads in groups.
# The nets of a buffer tree, through buffers and pairs of inverters, with the root's polarity.
proc tree_nets {net} {
    set nets [list [list $net 0]]
    set same {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current inverted
        if {!$inverted} {
            lappend same $current
        }
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$next ne "NULL"} {
                lappend nets [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $same
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set fanout_buffers 0
set stolen {}

# the tree net with room nearest to a point, or an empty string
proc room_near {nets point} {
    global tree_fanout
    set best ""
    foreach net $nets {
        set pins [real_loads $net]
        if {[llength $pins] >= $tree_fanout} continue
        set leaf [expr {[llength $pins] == 0}]
        set nearest ""
        foreach load $pins {
            if {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
                set leaf 1
            }
            set gap [distance $point [pin_point $load]]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {!$leaf} continue
        if {$nearest eq ""} {
            set nearest [distance $point [pin_point [driver $net]]]
        }
        if {$best eq "" || $nearest < [lindex $best 0]} {
            set best [list $nearest $net]
        }
    }
    return [lindex $best 1]
}

proc spread_loads {root pins master prefix {direct 1}} {
    global block db tree_fanout fanout_buffers added stolen
    set nets [tree_nets $root]
    set unplaced {}
    foreach iterm $pins {
        set net [expr {$direct ? [room_near $nets [pin_point $iterm]] : ""}]
        if {$net eq ""} {
            lappend unplaced $iterm
        } else {
            $iterm connect $net
        }
    }
    if {[llength $unplaced] == 0} {
        return
    }

    # Where the tree is full, added buffers take the added loads in groups by place. A buffer
    # takes a slot with room, or else the slot of the nearest load of the tree, which it then drives.
    set keyed {}
    foreach iterm $unplaced {
        lappend keyed [list {*}[pin_point $iterm] $iterm]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set size [expr {$tree_fanout - 1}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set name "${prefix}_[incr fanout_buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend added $buffer
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $output
        set xs {}
        set ys {}
        foreach iterm $group {
            $iterm connect $output
            lassign [pin_point $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set net [room_near $nets $point]
        if {$net eq ""} {
            set nearest ""
            foreach candidate $nets {
                foreach load [real_loads $candidate] {
                    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} continue
                    set gap [distance $point [pin_point $load]]
                    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                        set nearest [list $gap $candidate $load]
                    }
                }
            }
            if {$nearest eq ""} {
                error "fanout: no slot on the tree of [$root getName]"
            }
            lassign $nearest - net load
            $load disconnect
            $load connect $output
            lappend stolen "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        [$buffer findITerm A] connect $net
    }
}

# An added clock gate drives its flops through equal buffers, each with a group of flops by place,
# so that every flop sees the same depth.
proc split_clock {net pins} {
    global block db tree_fanout fanout_buffers added clock_leaf_buffer
    set count [expr {([llength $pins] + $tree_fanout - 1) / $tree_fanout}]
    set size [expr {([llength $pins] + $count - 1) / $count}]
    set keyed {}
    foreach iterm $pins {
        lappend keyed [list {*}[pin_point $iterm] $iterm]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set name "eco_clock_[incr fanout_buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
        lappend added $buffer
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $net
        set xs {}
        set ys {}
        foreach iterm $group {
            $iterm connect $output
            lassign [pin_point $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
    }
}

# Added loads on a net that a buffer tree spreads, such as the core reset, join the nearest net of
# the tree that has room, not its root.
foreach line $lines {
    if {[lindex $line 0] ne "drive"} continue
    set net [dict get $edge_nets [lindex $line 1]]
    if {[llength [tree_nets $net]] < 2} continue
    set fresh {}
    foreach iterm [real_loads $net] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend fresh $iterm
        }
    }
    foreach iterm $fresh {
        $iterm disconnect
    }
    if {[llength $fresh] > 0} {
        spread_loads $net $fresh $tree_buffer eco_fanout
    }
}

# added loads on every net over the limit, the scan enable and reset trees among them
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [real_loads $net]
    if {[llength $pins] <= $tree_fanout} continue
    set fresh {}
    foreach iterm $pins {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend fresh $iterm
        }
    }
    if {[llength $fresh] == 0} {
        error "fanout: [$net getName] has [llength $pins] loads, none of them added"
    }
    foreach iterm $fresh {
        $iterm disconnect
    }
    set source [driver $net]
    if {$source ne "NULL" && [[$source getMTerm] getName] eq "GCLK"} {
        split_clock $net $fresh
    } elseif {$net eq $enable_net} {
        spread_loads $net $fresh $tree_buffer eco_scan_enable 0
    } else {
        spread_loads $net $fresh $tree_buffer eco_fanout
    }
}

# Every added clock gate drives its flops through buffers, as the tree's own gates do, since a
# gate alone leaves the clock edge at its flops too slow.
foreach inst $added {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set pins [real_loads $net]
    set flops {}
    foreach iterm $pins {
        if {![buffer_cell [$iterm getInst]]} {
            lappend flops $iterm
        }
    }
    if {[llength $flops] == 0} continue
    foreach iterm $flops {
        $iterm disconnect
    }
    split_clock $net $flops
}

# The clock pins of the added clock gates join the clock tree's nearest leaf net with room.
foreach iterm $clock_pins {
    spread_loads $clock_net [list $iterm] $clock_root_buffer eco_clock
}
puts $summary "fanout buffers [expr {$fanout_buffers}], loads moved under them: [llength $stolen] [join $stolen]"

# scan chain
# The added flops join the chain link that passes nearest to them, in a path from the flop nearest
# the link's start to the one nearest its end.
set xs {}
set ys {}
foreach inst $new_flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
}
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set best ""
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set source [driver [$scan_input getNet]]
    if {$source eq "NULL"} continue
    set gap [expr {[distance $middle [centre $inst]] + [distance $middle [centre [$source getInst]]]}]
    if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $source $scan_input]
    }
}
lassign $best - link_source link_target
set path {}
set left $new_flops
set point [centre [$link_source getInst]]
while {[llength $left] > 0} {
    set nearest ""
    foreach inst $left {
        set gap [distance $point [centre $inst]]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $inst]
        }
    }
    set inst [lindex $nearest 1]
    lappend path $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    set point [centre $inst]
}
# The chain enters the added flops through a buffer, which keeps the existing flop's output net to
# one small load more and gives the shift path hold margin against the gated clock of the new flops.
set link_buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_scan_link]
lappend added $link_buffer
set previous [odb::dbNet_create $block eco_scan_link_out]
[$link_buffer findITerm A] connect [$link_source getNet]
[$link_buffer findITerm X] connect $previous
$link_buffer setLocation {*}[centre [lindex $path 0]]
$link_buffer setPlacementStatus PLACED
foreach inst $path {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
$link_target disconnect
$link_target connect $previous
puts $summary "scan: [llength $path] flops between [[$link_source getInst] getName] and [[$link_target getInst] getName]"

# legal places
# Only the added cells move. Every other cell is locked around legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set file [open $reports/added.txt w]
foreach inst $added {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file

# repair of the added logic
# The kept cells and nets are held untouched, so that sizing and buffering act on the added logic
# alone, and the added cells are legalized again with every other cell locked.
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
foreach inst $locked {
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
estimate_parasitics -placement
timing_reports $reports legal_
puts $summary [format "legal setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement
set added [lmap inst [$block getInsts] {expr {[lsearch -exact $cells_before [$inst getName]] < 0 ? $inst : [continue]}}]

# timing on the placed patch
puts $summary "cells added [llength $added]"
estimate_parasitics -placement
timing_reports $reports placed_
puts $summary [format "placed setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $reports/placed.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "place"} {
    close $summary
    exit
}

# route the changed nets
set touched 0
dict for {name members} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
puts $summary "nets rerouted $touched"
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    check_antennas -report_file $reports/antenna.txt
}

write_db $::env(OUTPUT_DB)
set output [file rootname $::env(OUTPUT_DB)]
write_def $output.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.spef
foreach corner $corners {
    read_spef -corner $corner $output.spef
}
timing_reports $reports
puts $summary [format "routed setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $summary
