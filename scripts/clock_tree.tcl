source flow/settings.tcl
source scripts/views.tcl

set corner $::env(CORNER)
set def $::env(DEF)
need_file clocks $def
read_views $def
read_corner $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script

set problems {}
set spef [read_parasitics clocks $corner]
if {$spef eq ""} {
    lappend problems "$corner: no extracted parasitics, the figures rest on the placement estimate"
}

set repeater_masters {sg13g2_buf_* sg13g2_inv_*}
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
# an antenna diode that the router's repair puts on a clock net only loads it
set diode_masters {sg13g2_antennanp}
set listed 5

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# clock network
# Sinks are register and macro clock pins. Buffers and inverters add a level, and clock gates
# pass the clock on without one. Each tree output keeps the output above it and the edge that it
# carries, so that the last point two sinks share can be found for CRPR.
proc network {port} {
    global repeater_masters gate_masters diode_masters
    set sinks {}
    set gates {}
    set root [get_nets -of_objects [get_ports $port]]
    set root_loads {}
    set above [dict create $port ""]
    set edges [dict create $port rise]
    set nodes [dict create $port [get_ports $port]]
    set feeds [dict create]
    set nets [list $root $port 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net driver level]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[matches $master $diode_masters]} {
                continue
            }
            if {$net eq $root} {
                lappend root_loads $master
            }
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin $level
                dict set feeds [get_full_name $pin] $driver
                continue
            }
            if {[matches $master $repeater_masters]} {
                set depth [expr {$level + 1}]
            } elseif {[matches $master $gate_masters]} {
                lappend gates $cell
                set depth $level
            } else {
                fail "clocks: $port reaches [get_full_name $pin], which is no register, buffer or clock gate"
            }
            set edge [dict get $edges $driver]
            if {[string match sg13g2_inv_* $master]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set name [get_full_name $output]
                dict set above $name $driver
                dict set edges $name $edge
                dict set nodes $name $output
                lappend nets [get_nets -of_objects $output] $name $depth
            }
        }
    }
    set repeaters [expr {[dict size $above] - 1 - [llength $gates]}]
    return [list $sinks $repeaters $gates $root_loads $above $edges $nodes $feeds]
}

proc arrival {object sense edge} {
    set time [get_property $object arrival_${sense}_$edge]
    if {![string is double -strict $time]} {
        fail "clocks: no clock arrival at [get_full_name $object]"
    }
    return $time
}

# Late minus early arrival at the last tree output that two sinks share.
proc pessimism {launch capture} {
    global above edges nodes feeds late early
    if {$launch eq $capture} {
        return [expr {[dict get $late $launch] - [dict get $early $launch]}]
    }
    set shared [dict create]
    for {set node [dict get $feeds $launch]} {$node ne ""} {set node [dict get $above $node]} {
        dict set shared $node 1
    }
    for {set node [dict get $feeds $capture]} {![dict exists $shared $node]} {set node [dict get $above $node]} {}
    set edge [dict get $edges $node]
    set object [dict get $nodes $node]
    return [expr {[arrival $object max $edge] - [arrival $object min $edge]}]
}

# Setup suffers when the launch is later than the capture, and hold when it is earlier.
proc largest {key value pair} {
    global worst
    set sign [expr {[string match setup* $key] ? 1 : -1}]
    if {![dict exists $worst $key] || $sign * $value > $sign * [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value {*}$pair]
    }
}

proc skew_report {clock check} {
    utl::redirectStringBegin
    report_clock_skew -$check -clocks $clock -digits 6
    set text [utl::redirectStringEnd]
    if {![regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $text -> uncertainty]
        || ![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> total]} {
        fail "clocks: no $check skew for [get_name $clock] in report_clock_skew"
    }
    return [expr {$total - $uncertainty}]
}

set output [open $::env(OUTPUT) w]
set arrivals [open $::env(ARRIVALS) w]
proc show {text} {
    global output
    puts $text
    puts $output $text
}
show "clocks of $def at $corner, [expr {$spef eq "" ? "placement parasitics" : "parasitics of $spef"}]"

set data_pins [all_registers -data_pins]
set clock_gates [dict create]
set pair_skews [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    lassign [network $port] sinks repeaters gates root_loads above edges nodes feeds
    if {[llength $sinks] == 0} {
        fail "clocks: $name reaches no register"
    }
    dict set clock_gates $name $gates

    # tree
    set direct [lmap master $root_loads {expr {[matches $master $repeater_masters] ? [continue] : $master}}]
    set levels [lmap {pin level} $sinks {set level}]
    if {$repeaters == 0 || [llength $direct] > 0} {
        lappend problems "$name: no tree, [llength $direct] registers and clock gates hang on the $port port's own net"
        set tree "no tree"
    } else {
        set tree [format "tree of %d buffers, %d to %d levels" $repeaters \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    }

    # insertion delay
    set late [dict create]
    set early [dict create]
    set registers [dict create]
    set macros [dict create]
    foreach {pin level} $sinks {
        set sink [get_full_name $pin]
        dict set late $sink [arrival $pin max rise]
        dict set early $sink [arrival $pin min rise]
        set cell [get_cells -of_objects $pin]
        dict set registers [get_full_name $cell] $sink
        if {[get_property $cell ref_name] in [list $model_master $wave_master]} {
            dict set macros $sink 1
        }
        puts $arrivals [format "%s %s %.3f %.3f" $name $sink [dict get $late $sink] [dict get $early $sink]]
    }
    set order [lsort -real -stride 2 -index 1 $late]
    lassign [lrange $order 0 1] first_sink first_late
    lassign [lrange $order end-1 end] last_sink last_late
    lassign [lsort -real -stride 2 -index 1 $early] earliest_sink earliest
    set mean [expr {[tcl::mathop::+ {*}[dict values $late]] / [dict size $late]}]
    show [format "%s at %s: %s, %d registers (%d SRAMs), %d clock gates" \
        $name $corner $tree [dict size $late] [dict size $macros] [llength $gates]]
    show [format "  insertion delay %.3f to %.3f ns, mean %.3f ns (late), earliest %.3f ns" \
        $first_late $last_late $mean $earliest]
    show "    first $first_sink, last $last_sink, earliest $earliest_sink"

    # register skew
    # A pair is a launch and a capture register of this clock joined by a timed path into a data,
    # scan or reset pin. Clock gates hold no register, so their enables stay out.
    set pairs [dict create]
    foreach data $data_pins {
        set capture_cell [get_full_name [get_cells -of_objects $data]]
        if {![dict exists $registers $capture_cell]} {
            continue
        }
        set capture [dict get $registers $capture_cell]
        foreach start [get_fanin -to $data -startpoints_only -trace_arcs enabled] {
            set launch [get_full_name $start]
            if {[dict exists $late $launch]} {
                dict set pairs [list $launch $capture] 1
            }
        }
    }
    if {[dict size $pairs] == 0} {
        fail "clocks: $name joins no two registers by a timed path"
    }
    set worst [dict create]
    foreach pair [dict keys $pairs] {
        lassign $pair launch capture
        set credit [pessimism $launch $capture]
        set setup [expr {[dict get $late $launch] - [dict get $early $capture]}]
        set hold [expr {[dict get $early $launch] - [dict get $late $capture]}]
        largest setup $setup $pair
        largest setup_crpr [expr {$setup - $credit}] $pair
        largest hold $hold $pair
        largest hold_crpr [expr {$hold + $credit}] $pair
        if {![dict exists $macros $launch] && ![dict exists $macros $capture]} {
            largest setup_flops [expr {$setup - $credit}] $pair
            largest hold_flops [expr {$hold + $credit}] $pair
        }
    }
    show [format "  register skew, launch minus capture arrival, over %d launch and capture pairs" [dict size $pairs]]
    foreach check {setup hold} {
        set keys [list $check "without CRPR" ${check}_crpr "with CRPR" ${check}_flops "flops, CRPR"]
        foreach {key label} $keys {
            if {[dict exists $worst $key]} {
                lassign [dict get $worst $key] value launch capture
                show [format "    %-5s %7.3f ns %-12s %s to %s" $check $value $label $launch $capture]
            }
        }
        dict set pair_skews $name $check [lindex [dict get $worst ${check}_crpr] 0]
    }

    # clock gating checks
    # Every input of a clock gate but its clock is an enable, checked at the gate against the
    # gate's own clock pin. The gates sit high in the tree, so these checks stay apart from the
    # register skew.
    if {[llength $gates] == 0} {
        continue
    }
    # An enable on a tie cell, such as a spare gate's, has no path to time and is counted apart.
    set enables {}
    set enabled [dict create]
    set tied_enables 0
    foreach gate $gates {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
                incr tied_enables
                continue
            }
            lappend enables $pin
            dict set enabled [get_full_name $pin] [get_full_name $gate]
        }
    }
    if {$tied_enables > 0} {
        show "  $tied_enables clock gate enables on tie cells, not timed"
    }
    foreach {check delay} {setup max hold min} {
        set slacks [dict create]
        foreach end [find_timing_paths -to $enables -path_delay $delay -group_path_count [llength $enables] \
            -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_full_name [get_property $end endpoint]]
            if {![dict exists $slacks $pin]} {
                dict set slacks $pin [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
            }
        }
        set unchecked [lmap pin $enables {
            expr {[dict exists $slacks [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
        }]
        if {[dict size $slacks] == 0} {
            lappend problems "$name: no $check check at any clock gate enable"
            continue
        }
        if {$check eq "setup" && [llength $unchecked] > 0} {
            lappend problems "$name: no setup check at [llength $unchecked] clock gate enables ([join $unchecked {, }])"
        }
        set order [lsort -real -stride 2 -index {1 0} $slacks]
        lassign $order worst_pin worst_slack
        show [format "  gating %s checks at %d of %d enables, worst slack %.3f ns" \
            $check [dict size $slacks] [llength $enables] [lindex $worst_slack 0]]
        foreach {pin slack} [lrange $order 0 [expr {2 * $listed - 1}]] {
            lassign $slack value start
            show [format "    %7.3f ns %s from %s" $value $pin $start]
        }
        if {[llength $unchecked] > 0} {
            show "    no check at [join $unchecked {, }]"
        }
        set failing [lsort -unique [lmap {pin slack} $order {
            expr {[lindex $slack 0] < 0 ? [dict get $enabled $pin] : [continue]}
        }]]
        if {[llength $failing] > 0} {
            lappend problems [format "%s: %d of %d clock gates fail the enable %s check, worst slack %.3f ns at %s" \
                $name [llength $failing] [llength $gates] $check [lindex $worst_slack 0] $worst_pin]
        }
    }
}
close $arrivals

# tool cross-check
# report_clock_skew pairs registers with the clock gates that they enable too. With the gates'
# enable checks cut, its figures must equal the pair search with CRPR.
dict for {name gates} $clock_gates {
    foreach gate $gates {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                set_disable_timing -to [get_property $pin name] $gate
            }
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {setup hold} {
        set own [dict get $pair_skews $name $check]
        set tool [skew_report $clock $check]
        if {abs($own - $tool) > 0.001} {
            lappend problems [format "%s: %s skew with CRPR is %.3f ns by the pair search and %.3f ns by report_clock_skew" \
                $name $check $own $tool]
        }
    }
}

foreach problem $problems {
    show "FAIL clocks: $problem"
}
close $output
exit [expr {[llength $problems] > 0}]
