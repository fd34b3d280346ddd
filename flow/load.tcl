foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# A constraint that matches nothing is only a warning to the timer, so any warning stops here.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages warning]} {
    error "$::env(SDC) does not read cleanly: $warning"
}

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
