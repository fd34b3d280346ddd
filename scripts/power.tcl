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

set estimate [expr {$spef ne "" ? "" : ", an estimate"}]
set output [open $::env(OUTPUT) w]
foreach channel [list stdout $output] {
    puts $channel [format "run test=%s: activity from %.1f to %.1f ns (%.0f ns) on %d nets, %.1f%% of net time unknown" \
        $run $from_ns $to_ns $window_ns $nets [expr {100.0 * $unknown_time / $duration / $nets}]]
    puts $channel [format "power test=%s: standard cells %.3f mW, macros %.3f mW beside them (%s corner, %s%s)" \
        $run $cells_mw $macro_mw $corner $parasitics $estimate]
    puts $channel "cells_mw $cells_mw"
    puts $channel "macro_mw $macro_mw"
    puts $channel "estimate [expr {$estimate ne ""}]"
}
close $output
