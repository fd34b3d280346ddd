# Returns the worst slack of the paths from inputs and to outputs, for setup and hold, as a dict
# keyed input_setup, input_hold, output_setup and output_hold.
proc port_slacks {} {
    set slacks [dict create]
    foreach {key ports side} [list input [all_inputs] max output [all_outputs] max \
            input [all_inputs] min output [all_outputs] min] {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set option [expr {$key eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 10000 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "no $check path [string map {-from from -to to} $option] the ${key}s"
        }
        dict set slacks ${key}_$check [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
    return $slacks
}
