source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]

set ::clock_tree_built 1
read_constraints $::env(SDC)

# The global router lists every gcell edge that stays over its adjusted capacity in the congestion
# report, and writes none when all fit. It stops by itself only where an edge runs out of tracks
# altogether, so the stage stops on any listed edge.
set congestion $reports/congestion.rpt
proc check_congestion {congestion} {
    if {![file exists $congestion]} {
        return
    }
    set file [open $congestion]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    if {$edges > 0} {
        error "global route leaves $edges congested places, see $congestion"
    }
}

# global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# A grade that keeps spares for metal-only changes keeps TopMetal1 over the macros alone. Such a
# change is routed below TopMetal1, so a net that it touches must not hold TopMetal1 wire.
if {$topmetal_over_macros_only} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set tile [expr {round($topmetal_tile * $units)}]
    set regions 0
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $tile} {
        set top [expr {min($y + $tile, [$core yMax])}]
        set start ""
        for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $tile} {
            set right [expr {min($x + $tile, [$core xMax])}]
            set free [expr {$x < [$core xMax]}]
            foreach macro $macros {
                lassign $macro mx1 my1 mx2 my2
                if {$x < $mx2 && $right > $mx1 && $y < $my2 && $top > $my1} {
                    set free 0
                    break
                }
            }
            if {$free && $start eq ""} {
                set start $x
            } elseif {!$free && $start ne ""} {
                set_global_routing_region_adjustment [list [expr {double($start) / $units}] [expr {double($y) / $units}] \
                    [expr {double($x) / $units}] [expr {double($top) / $units}]] -layer TopMetal1 -adjustment 1.0
                incr regions
                set start ""
            }
        }
    }
    puts "TopMetal1 kept off the standard cells in $regions regions"
}
file delete -force $congestion
global_route -guide_file $reports/route.guide -congestion_report_file $congestion -verbose
check_congestion $congestion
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
check_congestion $congestion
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
