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
# pass the clock on without one.
proc network {port} {
    global repeater_masters gate_masters
    set sinks {}
    set repeaters 0
    set gates 0
    set root [get_nets -of_objects [get_ports $port]]
    set root_loads {}
    set nets [list $root 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net level]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {$net eq $root} {
                lappend root_loads $master
            }
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin $level
            } elseif {[matches $master $repeater_masters]} {
                incr repeaters
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output] [expr {$level + 1}]
                }
            } elseif {[matches $master $gate_masters]} {
                incr gates
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output] $level
                }
            } else {
                fail "clocks: $port reaches [get_full_name $pin], which is no register, buffer or clock gate"
            }
        }
    }
    return [list $sinks $repeaters $gates $root_loads]
}

proc skew_report {clock check} {
    utl::redirectStringBegin
    report_clock_skew -$check -clocks $clock -digits 3
    set text [utl::redirectStringEnd]
    if {![regexp -line {^\s*(-?[0-9.]+) source latency (\S+)} $text -> source source_pin]
        || ![regexp -line {^\s*(-?[0-9.]+) target latency (\S+)} $text -> target target_pin]
        || ![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> total]} {
        fail "clocks: no $check skew for [get_name $clock] in report_clock_skew"
    }
    return [list [expr {$source + $target}] $total $source_pin $target_pin]
}

set output [open $::env(OUTPUT) w]
set arrivals [open $::env(ARRIVALS) w]
foreach channel [list stdout $output] {
    puts $channel "clocks of $def at $corner, [expr {$spef eq "" ? "placement parasitics" : "parasitics of $spef"}]"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    lassign [network $port] sinks repeaters gates root_loads
    if {[llength $sinks] == 0} {
        fail "clocks: $name reaches no register"
    }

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
    set late {}
    set early {}
    foreach {pin level} $sinks {
        set rise_late [get_property $pin arrival_max_rise]
        set rise_early [get_property $pin arrival_min_rise]
        if {![string is double -strict $rise_late] || ![string is double -strict $rise_early]} {
            fail "clocks: no clock arrival at [get_full_name $pin]"
        }
        lappend late $rise_late
        lappend early $rise_early
        puts $arrivals [format "%s %s %.3f %.3f" $name [get_full_name $pin] $rise_late $rise_early]
    }
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late]] / [llength $late]}]

    lassign [skew_report $clock setup] setup_skew setup_total setup_from setup_to
    lassign [skew_report $clock hold] hold_skew hold_total
    foreach channel [list stdout $output] {
        puts $channel [format "%s at %s: %s, %d registers, %d clock gates" \
            $name $corner $tree [llength $late] $gates]
        puts $channel [format "  insertion delay %.3f to %.3f ns, mean %.3f ns (late), earliest %.3f ns" \
            [tcl::mathfunc::min {*}$late] $late_max $mean $early_min]
        puts $channel [format "  skew %.3f ns for setup (%s to %s), %.3f ns for hold" \
            $setup_skew $setup_from $setup_to $hold_skew]
        puts $channel [format "  report_clock_skew with uncertainty and CRPR: %.3f ns setup, %.3f ns hold" \
            $setup_total $hold_total]
    }
}
close $arrivals

foreach problem $problems {
    puts $output "FAIL clocks: $problem"
    puts "FAIL clocks: $problem"
}
close $output
exit [expr {[llength $problems] > 0}]
