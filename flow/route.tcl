source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]

set ::clock_tree_built 1
read_constraints $::env(SDC)

# global route
# Without -allow_congestion any overflow left stops the stage here.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_reports $reports global_

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_reports $reports repaired_
report_wire_length -summary -global_route > $reports/global_wire.txt

set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_floor} {
    error "setup slack on global routes is [format %.3f $setup_slack] ns, below $route_setup_floor ns"
}
write_db $reports/global.odb

# antennas
set antenna_nets [check_antennas -report_file $reports/global_antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode
    detailed_placement
    check_placement
}

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
check_antennas -report_file $reports/antenna.txt
report_wire_length -summary -detailed_route > $reports/wire.txt

write_db $::env(OUTPUT_DB)
write_def $output.def

# extracted timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.spef
foreach corner $corners {
    read_spef -corner $corner $output.spef
}
timing_reports $reports
clock_reports $reports
