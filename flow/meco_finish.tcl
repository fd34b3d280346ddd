source flow/settings.tcl
source flow/reports.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]

# The spliced DEF is the layout, so the session starts from it and writes it back unchanged.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages warning]} {
    error "$::env(SDC) does not read cleanly: $warning"
}
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# antennas of the whole layout
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rule, see $reports/antenna.txt"
}

write_db $::env(OUTPUT_DB)
write_verilog -remove_cells $fill_cells $output.v

# extracted timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.spef
foreach corner $corners {
    read_spef -corner $corner $output.spef
}
timing_reports $reports
clock_reports $reports
