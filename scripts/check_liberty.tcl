source scripts/netlist_ports.tcl

set failures 0
set ports [netlist_ports $::env(NETLIST)]
set mode $::env(MODE)
set corner $::env(CORNER)
set library gsp_${mode}_$corner

read_liberty $::env(LIB)
if {[llength [get_lib_cells -quiet $library/gsp]] != 1} {
    puts "FAIL liberty: $::env(LIB) has no cell gsp in library $library"
    exit 1
}

# ports
set missing $ports
foreach pin [get_lib_pins $library/gsp/*] {
    if {[$pin is_bus]} continue
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {![dict exists $ports $name]} {
        fail "liberty: $library pin $name is not a port of the netlist"
    } elseif {$direction ne [dict get $ports $name]} {
        fail "liberty: $library pin $name is $direction, the netlist has [dict get $ports $name]"
    }
    dict unset missing $name
}
foreach name [dict keys $missing] {
    fail "liberty: $library has no pin $name"
}

# clock-to-output
# A wrapper holds one gsp and no clock, so the late arrival at rec_out_tvalid is the arc from
# core_clk at zero slew and load. Each view is timed in a session of its own, and the fast one
# is compared with the figure that the slow session left.
file mkdir $::env(CHECK_DIR)
set wrapper $::env(CHECK_DIR)/wrapper.v
set file [open $wrapper w]
puts $file "module gsp_wrapper;\n  gsp u_gsp ();\nendmodule"
close $file
read_verilog $wrapper
link_design gsp_wrapper

sta::with_output_to_variable text {report_arrival -digits 4 u_gsp/rec_out_tvalid}
if {![regexp -line {^ r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)$} $text -> \
        rise_early rise_late fall_early fall_late]} {
    puts "FAIL liberty: no arrival at rec_out_tvalid in $library: $text"
    exit 1
}
set clock_to_output [expr {max($rise_late, $fall_late)}]
set record $::env(CHECK_DIR)/clock_to_output_${mode}_$corner.txt
file delete $record

if {$corner eq "fast"} {
    set slow_record $::env(CHECK_DIR)/clock_to_output_${mode}_slow.txt
    if {![file exists $slow_record]} {
        fail "liberty: $slow_record is missing, so the fast view cannot be compared"
    } else {
        set file [open $slow_record]
        set slow [string trim [read $file]]
        close $file
        if {![string is double -strict $slow] || $clock_to_output >= $slow} {
            fail "liberty: rec_out_tvalid clock-to-output is $clock_to_output ns in $library, not below\
                the slow view's $slow ns"
        }
    }
}

if {$failures > 0} {
    exit 1
}
set file [open $record w]
puts $file $clock_to_output
close $file
puts "check_liberty PASS $library: reads, has the [dict size $ports] ports of the netlist with their\
    directions, rec_out_tvalid clock-to-output $clock_to_output ns"
