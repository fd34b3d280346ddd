source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
}

# what is left
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [electrical_violations]
timing_reports $reports before_
set summary [open $reports/eco.txt w]
puts $summary [format "before setup %.3f hold %.3f electrical %d" $setup_slack $hold_slack $electrical]

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts $summary "nothing to repair"
    close $summary
    write_db $::env(OUTPUT_DB)
    write_def $output.def
    file copy -force $::env(INPUT_SPEF) $output.spef
    exit
}

# Each cell and the pins of each net are noted, so the wires of every net that repair touches
# can be taken out for the router.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set pins_before [net_pins $block]

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization. The others are locked around it.
set locked {}
foreach name $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set touched 0
dict for {name members} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
puts $summary "cells added [expr {[llength [$block getInsts]] - [llength $cells_before]}]"
puts $summary "nets rerouted $touched"

# route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    check_antennas -report_file $reports/antenna.txt
}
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
puts $summary [format "after setup %.3f hold %.3f electrical %d" [sta::worst_slack -max] \
    [sta::worst_slack -min] [electrical_violations]]
close $summary
