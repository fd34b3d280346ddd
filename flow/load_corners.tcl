define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT_DB)

# A constraint that matches nothing is only a warning to the timer, so any warning stops here.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING [^\n]*} $messages warning]} {
        error "$sdc does not read cleanly: $warning"
    }
}
read_constraints $::env(SDC)

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
