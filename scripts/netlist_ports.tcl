# Returns a dict from each port bit of gsp (rec_in_tdata[0] and the like) to input, output or
# inout, read from the declarations of a written netlist.
proc netlist_ports {netlist} {
    set file [open $netlist]
    set inside 0
    set ports [dict create]
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp {^\s*module\s+gsp\M} $line]
            continue
        }
        if {[regexp {^\s*endmodule\M} $line]} break
        if {![regexp {^\s*(input|output|inout)\M} $line]} continue
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} \
                $line -> direction high low name]} {
            close $file
            error "$netlist: port declaration not understood: $line"
        }
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    close $file
    if {[dict size $ports] == 0} {
        error "$netlist declares no ports of gsp"
    }
    return $ports
}

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
