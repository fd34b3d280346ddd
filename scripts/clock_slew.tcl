source flow/settings.tcl
source scripts/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
need_file clock-slew $sdc

# limit
# The limit is taken from the constraints' text, and the smallest one applies to every pin of the
# clock network, whichever clocks it names.
set file [open $sdc]
set limits {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
        set words [lrange [regexp -all -inline {\S+} $line] 1 end]
        set value [lindex [lmap word $words {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
        if {$value eq ""} {
            fail "clock-slew: no value in '$line' of $sdc"
        }
        lappend limits $value
    }
}
close $file
if {[llength $limits] == 0} {
    fail "clock-slew: $sdc sets no set_max_transition -clock_path"
}
set limit [tcl::mathfunc::min {*}$limits]

set def $::env(DEF)
need_file clock-slew $def
read_views $def
read_corner $corner
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script

set problems {}
if {[read_parasitics clock-slew $corner] eq ""} {
    lappend problems "$mode at $corner: no extracted parasitics, the slews rest on the placement estimate"
}

# clock network pins
# Every pin from a clock port to the register clock pins is measured: the port's own net, each
# buffer, gate or mux on the way with its inputs on the clock path and its outputs, and the
# register and macro clock pins.
set pins {}
set counts {}
foreach clock [all_clocks] {
    set first [llength $pins]
    set nets [get_nets -of_objects [get_property $clock sources]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || [dict exists $seen $pin]} {
                continue
            }
            dict set seen $pin 1
            lappend pins $pin
            if {[get_property $pin is_register_clock]} {
                continue
            }
            foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend pins $out
                lappend nets [get_nets -of_objects $out]
            }
        }
    }
    set count [expr {[llength $pins] - $first}]
    if {$count == 0} {
        fail "clock-slew: [get_name $clock] reaches no pin"
    }
    lappend counts "$count of [get_name $clock]"
}

set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "clock-slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
if {$over > 0} {
    lappend problems [format "%s at %s: %d of %d clock pins over %.3f ns" $mode $corner $over [llength $pins] $limit]
}
set text [format "clock-slew %s at %s: %d clock network pins (%s), worst %.3f ns at %s, limit %.3f ns" \
    $mode $corner [llength $pins] [join $counts {, }] $worst $worst_pin $limit]
set output [open $::env(OUTPUT) w]
puts $output $text
puts $text
foreach problem $problems {
    puts $output "FAIL clock-slew: $problem"
    puts "FAIL clock-slew: $problem"
}
close $output
exit [expr {[llength $problems] > 0}]
