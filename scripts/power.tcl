source flow/settings.tcl
source scripts/views.tcl

set run $::env(RUN)
set def $::env(DEF)
set saif $::env(SAIF)
need_file power $def
need_file power $saif
need_file power $::env(WINDOW)
set file [open $::env(WINDOW)]
lassign [read $file] from_ns to_ns
close $file
set corner typical
read_views $def
read_corner $corner
read_sdc $::env(SDC)
source $rc_script

set spef [read_parasitics power $corner]
set parasitics [expr {$spef eq "" ? "placement parasitics" : "parasitics of $spef"}]

# activity
# The simulator writes one entry for each net of the flat netlist. Each entry's toggle count and
# high time are given to every pin on that net, and to the port of the same name.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set file [open $saif]
set duration 0
set scale 0
set nets 0
set unknown_time 0
set unmatched {}
while {[gets $file line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) (ps|ns)\)} $line -> number unit]} {
        set scale [expr {$number * ($unit eq "ps" ? 0.001 : 1.0)}]
        continue
    }
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
        continue
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
        if {[regexp {^\((\S+) \(T} $line]} {
            fail "power: unparsed activity line in $saif: $line"
        }
        continue
    }
    if {$duration == 0 || $scale == 0} {
        fail "power: $saif gives no time scale or duration before its nets"
    }
    regsub -all {\\(.)} $name {\1} name
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        lappend unmatched $name
        continue
    }
    incr unknown_time $unknown
    set density [expr {$toggles / ($duration * $scale)}]
    set duty [expr {double($high) / $duration}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && $name ni $clock_ports} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    incr nets
}
close $file

set design_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr design_nets
    }
}
if {[llength $unmatched] > 0} {
    fail "power: [llength $unmatched] nets of $saif are not in $def, first [lindex $unmatched 0]"
}
if {$nets < $design_nets} {
    fail "power: $saif gives $nets nets, the design has $design_nets"
}
# The simulator stops at its last event before the end time, so the window can fall short by
# part of a clock period.
set window_ns [expr {$duration * $scale}]
set expected_ns [expr {$to_ns - $from_ns}]
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
if {abs($window_ns - $expected_ns) > $period} {
    fail "power: $saif covers $window_ns ns, the run's window is $expected_ns ns"
}

# power by group
utl::teeStringBegin
report_power -digits 4
set table [utl::teeStringEnd]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
        fail "power: no $group row in report_power"
    }
    set watts($group) $total
}
set cells_mw [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
set macro_mw [expr {1000.0 * $watts(Macro)}]

# clock network
# Buffers ahead of every clock gate run on every cycle. A gate's own internal power is counted
# with the gates, and the switching of its output net with the gated tree that it drives.
set repeater_masters {sg13g2_buf_* sg13g2_inv_*}
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
# an antenna diode that the router's repair puts on a clock net only loads it
set diode_masters {sg13g2_antennanp}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scene [sta::cmd_scene]
set parts {always_on gates gated}
foreach part $parts {
    set part_mw($part) 0.0
    set part_cells($part) 0
}
foreach clock [all_clocks] {
    set queue [list [get_nets -of_objects [get_property $clock sources]] always_on]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net part]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            lassign [sta::instance_power $cell $scene] internal switching leakage
            if {[matches $master $repeater_masters]} {
                set next $part
                set part_mw($part) [expr {$part_mw($part) + 1000.0 * ($internal + $switching + $leakage)}]
                incr part_cells($part)
            } elseif {[matches $master $diode_masters]} {
                set part_mw($part) [expr {$part_mw($part) + 1000.0 * ($internal + $switching + $leakage)}]
                continue
            } elseif {[matches $master $gate_masters]} {
                set next gated
                set part_mw(gates) [expr {$part_mw(gates) + 1000.0 * ($internal + $leakage)}]
                set part_mw(gated) [expr {$part_mw(gated) + 1000.0 * $switching}]
                incr part_cells(gates)
            } else {
                fail "power: the clock network reaches [get_full_name $pin], which is no buffer, gate or register"
            }
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -of_objects $out] $next
            }
        }
    }
}
set clock_mw [expr {$part_mw(always_on) + $part_mw(gates) + $part_mw(gated)}]
if {abs($clock_mw - 1000.0 * $watts(Clock)) > 0.001 + 0.001 * $clock_mw} {
    fail [format "power: the clock network's parts add up to %.4f mW, report_power's Clock row is %.4f mW" \
        $clock_mw [expr {1000.0 * $watts(Clock)}]]
}

set estimate [expr {$spef ne "" ? "" : ", an estimate"}]
set output [open $::env(OUTPUT) w]
foreach channel [list stdout $output] {
    puts $channel [format "run test=%s: activity from %.1f to %.1f ns (%.0f ns) on %d nets, %.1f%% of net time unknown" \
        $run $from_ns $to_ns $window_ns $nets [expr {100.0 * $unknown_time / $duration / $nets}]]
    puts $channel [format "power test=%s: standard cells %.3f mW, macros %.3f mW beside them (%s corner, %s%s)" \
        $run $cells_mw $macro_mw $corner $parasitics $estimate]
    puts $channel [format "clock test=%s: always-on tree %.3f mW (%d buffers), clock gates %.3f mW (%d), gated trees %.3f mW (%d buffers)" \
        $run $part_mw(always_on) $part_cells(always_on) $part_mw(gates) $part_cells(gates) \
        $part_mw(gated) $part_cells(gated)]
    puts $channel "cells_mw $cells_mw"
    foreach part $parts {
        puts $channel "clock_${part}_mw $part_mw($part)"
    }
    puts $channel "macro_mw $macro_mw"
    puts $channel "estimate [expr {$estimate ne ""}]"
}
close $output
