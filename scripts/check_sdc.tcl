source flow/settings.tcl
source scripts/netlist_ports.tcl
source scripts/port_slacks.tcl

set failures 0
set corner $::env(CORNER)
set sdc $::env(SDC)
set name [file tail $sdc]

# nothing from outside the views
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set number 0
foreach line $lines {
    incr number
    if {[regexp {\msource\M|/opt/|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env} $line]} {
        fail "sdc: $name line $number reaches outside the hand-off views: [string trim $line]"
    }
}
if {$failures > 0} {
    exit 1
}

# hand-off netlist and parasitics on the PDK's Liberty of one corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
sta::redirect_string_begin
set code [catch {
    read_verilog $::env(NETLIST)
    link_design gsp
    read_spef $::env(SPEF)
    read_sdc $sdc
    check_setup -verbose -no_clock -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks
} message]
set messages [sta::redirect_string_end]
if {$code} {
    fail "sdc: $name does not read: $message"
}

# Any warning fails, because the timer only warns about an object that matches nothing.
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "sdc: $name: $line"
    } elseif {[string trim $line] ne ""} {
        fail "sdc: $name: check_setup reports: $line"
    }
}
if {$failures > 0} {
    exit 1
}

# inputs without delay
# The resets are asynchronous and bounded by set_max_delay alone, so they are the only inputs
# allowed without an input delay.
sta::with_output_to_variable report {check_setup -verbose -no_input_delay}
set undelayed {}
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> port]} {
        lappend undelayed $port
    } elseif {[string trim $line] ne ""
            && ![regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay\.$} $line]} {
        fail "sdc: $name: check_setup line not understood: $line"
        exit 1
    }
}
set undelayed [lsort $undelayed]
if {$undelayed ni {{core_rst_n reg_rst_n} {}}} {
    fail "sdc: $name leaves inputs without a delay: [join $undelayed {, }]"
    exit 1
}

# port slacks against the sign-off SDC
# The copy must never be looser than sign-off at the ports. It can be tighter on output hold,
# where sign-off credits the clock path that the launching register shares with the reference
# register, and a number cannot. The reference slacks come from the router's session on the
# database and these from a plain timer on the netlist, which differ by up to 1.0 ps on the same
# set_max_delay of the reset ports (gsp_compact, shift mode, fast corner), so 2 ps is allowed.
set reference [dict create]
set file [open $::env(PORTS)]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\w+) ([-0-9.]+)$} $line -> key slack]} {
        fail "sdc: $::env(PORTS) line not understood: $line"
        exit 1
    }
    dict set reference $key $slack
}
close $file
set widest 0.0
dict for {key slack} [port_slacks] {
    if {![dict exists $reference $key]} {
        fail "sdc: $::env(PORTS) has no $key slack"
        continue
    }
    set difference [expr {$slack - [dict get $reference $key]}]
    puts [format "%-13s %8.4f ns, sign-off SDC %8.4f ns" $key $slack [dict get $reference $key]]
    if {$difference > 0.002} {
        fail [format "sdc: %s gives %s slack %.4f ns, above the sign-off SDC's %.4f ns" $name $key \
            $slack [dict get $reference $key]]
    }
    set widest [expr {max($widest, abs($difference))}]
}
if {$failures > 0} {
    exit 1
}

sta::with_output_to_variable setup {report_worst_slack -max -digits 3}
sta::with_output_to_variable hold {report_worst_slack -min -digits 3}
if {![regexp {worst slack max ([-0-9.]+)} $setup -> setup_slack]
        || ![regexp {worst slack min ([-0-9.]+)} $hold -> hold_slack]} {
    fail "sdc: $name gives no worst slack: $setup $hold"
    exit 1
}
puts "check_sdc PASS $name: reads in OpenSTA with the hand-off netlist, SPEF and the PDK's $corner\
    Liberty alone, no warning, check_setup clean, port slacks within [format %.3f $widest] ns of sign-off's\
    and none above, worst setup slack $setup_slack ns, hold $hold_slack ns"
