lassign $argv kind input output
if {$output eq ""} {
    puts stderr "usage: tclsh break_inputs.tcl chain|reset|last_frame|gates|rows|weak|budget|period|activity|queue INPUT OUTPUT"
    exit 2
}

set file [open $input]
set text [read $file]
close $file

switch -- $kind {
    chain {
        # first scan flop's SCD tied low
        if {![regexp -indices {\.SCD\([^)]*[A-Za-z_][^)]*\)} $text pin]} {
            puts stderr "no scan flop with a connected SCD found"
            exit 1
        }
        puts "broken: [string range $text {*}$pin] tied low"
        set text [string replace $text {*}$pin {.SCD(1'b0)}]
    }
    reset {
        # reset pin of the rec_out_tuser flop tied high, and its D pin fed from its own Q.
        # the flop loads while the reset is low, so a reset pin alone would be written over
        if {![regexp -indices {\\u_stream_out\.rec_out_tuser\S*\s*\([^;]*;} $text flop]} {
            puts stderr "no rec_out_tuser flop found"
            exit 1
        }
        lassign $flop first last
        set cell [string range $text $first $last]
        if {[regsub {\.RESET_B\([^)]*\)} $cell {.RESET_B(1'b1)} cell] != 1} {
            puts stderr "the rec_out_tuser flop has no reset pin"
            exit 1
        }
        if {![regexp {\.Q\(([^)]*)\)} $cell -> q] || [regsub {\.D\([^)]*\)} $cell ".D($q)" cell] != 1} {
            puts stderr "the rec_out_tuser flop has no D or Q pin"
            exit 1
        }
        puts "broken: [lindex [split $cell] 0] reset tied high and D fed from Q"
        set text [string replace $text $first $last $cell]
    }
    last_frame {
        # clock gate of the LAST_FRAME flops held closed, so that they never load and stay x.
        # the flops are found by their output nets, and the gate through any clock buffers
        set drivers [dict create]
        set clocks {}
        set flops 0
        foreach {match master name pins} [regexp -all -inline -indices {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
            set body [string range $text {*}$pins]
            if {[regexp {\.(?:GCLK|X)\(([^)]*)\)} $body -> net]} {
                dict set drivers [string trim $net] [list [string range $text {*}$master] [string range $text {*}$name] $pins]
            }
            if {[regexp {\.Q\(\\u_frame_status\.last_frame\[\d+\] \)} $body]} {
                if {![regexp {\.CLK\(([^)]*)\)} $body -> clock]} {
                    puts stderr "LAST_FRAME flop [string range $text {*}$name] has no CLK pin"
                    exit 1
                }
                lappend clocks [string trim $clock]
                incr flops
            }
        }
        if {$flops == 0} {
            puts stderr "no LAST_FRAME flop found"
            exit 1
        }
        set gates [dict create]
        foreach net [lsort -unique $clocks] {
            while {1} {
                if {![dict exists $drivers $net]} {
                    puts stderr "no clock gate or buffer drives $net, the clock of LAST_FRAME flops"
                    exit 1
                }
                lassign [dict get $drivers $net] master name pins
                if {[string match *lgcp* $master]} {
                    dict set gates [lindex $pins 0] [list $name $pins]
                    break
                }
                if {![regexp {^sg13g2_(clk)?buf_} $master] || ![regexp {\.A\(([^)]*)\)} [string range $text {*}$pins] -> net]} {
                    puts stderr "the clock of LAST_FRAME flops comes from $master $name, which is no buffer"
                    exit 1
                }
                set net [string trim $net]
            }
        }
        set names {}
        foreach first [lsort -integer -decreasing [dict keys $gates]] {
            lassign [dict get $gates $first] name pins
            set body [string range $text {*}$pins]
            if {[regsub {\.GATE\([^)]*\)} $body {.GATE(1'b0)} body] != 1} {
                puts stderr "clock gate $name has no GATE pin"
                exit 1
            }
            set text [string replace $text {*}$pins $body]
            lappend names $name
        }
        puts "broken: GATE of [join $names {, }] tied low, so $flops LAST_FRAME flops never load"
    }
    gates {
        # every clock gate replaced by a buffer from its clock input
        set count 0
        set start 0
        set pattern {sg13g2_[a-z]*lgcp_\d+\s+(\S+)\s*\(([^;]*)\);}
        while {[regexp -indices -start $start $pattern $text match name pins]} {
            lassign $match first last
            set body [string range $text {*}$pins]
            if {![regexp {\.CLK\(([^)]*)\)} $body -> clock] || ![regexp {\.GCLK\(([^)]*)\)} $body -> gated]} {
                puts stderr "clock gate without CLK or GCLK: [string range $text {*}$name]"
                exit 1
            }
            set buffer "sg13g2_buf_1 [string range $text {*}$name] (.A($clock), .X($gated));"
            set text [string replace $text $first $last $buffer]
            set start [expr {$first + [string length $buffer]}]
            incr count
        }
        if {$count == 0} {
            puts stderr "no clock gate found"
            exit 1
        }
        puts "broken: $count clock gates bypassed"
    }
    rows {
        # DEF without rows, so its core is unknown
        set count [regsub -all -line {^ROW .*;\n} $text {} text]
        if {$count == 0} {
            puts stderr "no ROW statements found"
            exit 1
        }
        puts "broken: $count rows removed"
    }
    weak {
        # clock tree buffers of drive 4 and 8 swapped for drive 1
        set count [regsub -all -line {^(\s*- clkbuf\S*) sg13g2_buf_[48] } $text {\1 sg13g2_buf_1 } text]
        if {$count == 0} {
            puts stderr "no clock tree buffer of drive 4 or 8 found"
            exit 1
        }
        puts "broken: $count clock tree buffers weakened to sg13g2_buf_1"
    }
    budget {
        # hand-off SDC with the stream input budget cut from 3.5 to 3.0 ns
        set count [regsub -all {(set_input_delay -clock core_clk -max \[expr \{)3\.5 } $text {\13.0 } text]
        if {$count == 0} {
            puts stderr "no stream input delay found"
            exit 1
        }
        puts "broken: $count stream input budgets cut to 3.0 ns"
    }
    period {
        # hand-off SDC that takes the core period from the environment again
        set switch "if {\[info exists ::env(CORE_PERIOD_NS)\]} {\n    set core_period \$::env(CORE_PERIOD_NS)\n} else {\n    set core_period \\1\n}"
        if {[regsub -line {^set core_period (\S+)$} $text $switch text] != 1} {
            puts stderr "no single core period line found"
            exit 1
        }
        puts "broken: the core period taken from CORE_PERIOD_NS"
    }
    activity {
        # every second net left out of the activity
        set kept {}
        set seen 0
        set dropped 0
        foreach line [split $text \n] {
            if {[regexp {^\(\S+ \(T0 } $line] && [incr seen] % 2 == 0} {
                incr dropped
                continue
            }
            lappend kept $line
        }
        set text [join $kept \n]
        puts "broken: $dropped nets left out of the activity"
    }
    queue {
        # first record queue flop of lane 0 exchanged with that of lane 1
        set places {}
        foreach lane {0 1} {
            set pattern [format {(- g_lane\\\[%d\\\]\.u_lane\.g_entry\\\[0\\\]\.data\\\[0\\\]\S* \S+ \+ PLACED \( )(\d+ \d+)( \))} $lane]
            if {![regexp $pattern $text -> - place]} {
                puts stderr "no placed queue flop of lane $lane found"
                exit 1
            }
            lappend places $pattern $place
        }
        lassign $places first first_place second second_place
        regsub $first $text "\\1$second_place\\3" text
        regsub $second $text "\\1$first_place\\3" text
        puts "broken: the first queue flops of lanes 0 and 1 exchanged"
    }
    default {
        puts stderr "unknown kind $kind"
        exit 2
    }
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file $text
close $file
