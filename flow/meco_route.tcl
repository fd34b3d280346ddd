source flow/settings.tcl

set reports [file dirname $::env(OUTPUT_DEF)]

# Every net that the ECO leaves alone is special wiring in the input DEF, so the routers take its
# shapes as obstacles and never move them.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# changed nets
# The list gives names as the DEF writes them, with escaped brackets, which a Tcl list would drop.
set file [open $::env(NETS)]
set names {}
foreach line [split [read $file] \n] {
    if {[regexp {^([^#\s]\S*)} $line -> name]} {
        lappend names $name
    }
}
close $file
set changed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(INPUT_DEF)"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        error "net $name is held or already wired in $::env(INPUT_DEF)"
    }
    dict set changed [$net getName] $net
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        error "net [$net getName] would be routed but is not in $::env(NETS)"
    }
}
set cells [llength [$block getInsts]]
write_def $reports/held.def

# global route
set eco_bottom_layer Metal2
set eco_top_layer Metal5
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
foreach {layers adjustment} $route_adjustments {
    if {$layers ne $top_layer} {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose

# detailed route
# Antenna violations are cured by bridges within the ECO's layers, since no diode can be added.
proc route_changed {} {
    global reports eco_bottom_layer eco_top_layer
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $eco_bottom_layer \
        -top_routing_layer $eco_top_layer
}
route_changed
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -jumper_only
    route_changed
    set antenna_nets [check_antennas -report_file $reports/antenna.txt]
}
if {[llength [$block getInsts]] != $cells} {
    error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}

# results
set file [open $reports/drc.rpt]
set text [read $file]
close $file
set violations [regexp -all {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "$reports/drc.rpt holds no violation that this script can read"
}
# A tie whose loads all moved to the change keeps a net with its own pin alone, which has no wire.
set unrouted {}
set single 0
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr single
    } elseif {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set summary [open $reports/route.txt w]
puts $summary "changed nets [llength $names], unrouted [llength $unrouted], with one pin and no wire $single"
puts $summary "router violations $violations"
puts $summary "antenna violations $antenna_nets"
close $summary
if {$violations > 0 || $antenna_nets > 0 || [llength $unrouted] > 0} {
    write_def $reports/unclean.def
    error "routing of the changed nets left $violations violations, $antenna_nets antenna nets and\
        [llength $unrouted] unrouted nets, see $reports"
}
write_def $::env(OUTPUT_DEF)
