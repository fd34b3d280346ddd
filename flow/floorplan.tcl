source flow/settings.tcl
source flow/lanes.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design gsp

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

# measured area
set cell_area 0.0
set flop_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($units * $units)}]
        set flop_area [expr {$flop_area + $area}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# outline
# The core is four slices of whole sites and a whole number of rows, rounded up from the area
# that the utilization asks for. Since RTL freeze the core keeps its frozen size, and the stage
# reports a netlist that would ask for another.
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $later_cells)}]
set core_target [expr {($planned_area + $macro_area) / $utilization}]
set slice_width [expr {$site_width * ceil(sqrt($core_target * $aspect_ratio) / $lanes / $site_width)}]
set core_width [expr {$slice_width * $lanes}]
set core_height [expr {$row_height * ceil($core_target / $core_width / $row_height)}]
lassign $core_size frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.005 || abs($core_height - $frozen_height) > 0.005} {
    puts [format "netlist asks for a core of %.2f x %.2f um, frozen at %.2f x %.2f um" \
        $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height
set slice_width [expr {$core_width / $lanes}]
lassign $die_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks $top_layer

# macros
# Each slice holds its lane's model table against its west edge with the pins facing east, and
# its waveform table against its east edge with the pins facing west, both against the north
# edge. Their pin edges face the channel between them.
set macros [lane_macros $block]
dict for {lane pair} $macros {
    set slice_x0 [expr {$core_x0 + $lane * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    set model [dict get $pair model]
    set wave [dict get $pair wave]
    set model_height [microns $block [[$model getMaster] getWidth]]
    set wave_width [microns $block [[$wave getMaster] getHeight]]
    set wave_height [microns $block [[$wave getMaster] getWidth]]
    place_macro -macro_name [$model getName] -orientation $model_orient -exact \
        -location [list [expr {$slice_x0 + $back_gap / 2}] [expr {$core_y1 - $model_height}]]
    place_macro -macro_name [$wave getName] -orientation $wave_orient -exact \
        -location [list [expr {$slice_x1 - $back_gap / 2 - $wave_width}] [expr {$core_y1 - $wave_height}]]
    $model setPlacementStatus FIRM
    $wave setPlacementStatus FIRM
}

check_macros $block

# keep-outs
# Rows are cut around every macro. The strips between facing macro backs, and between the outer
# macros and the core edge, are blocked outright, so that no cell lands behind a macro.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
set west_edge [dbu $block $core_x0]
set west_low [dbu $block $core_y0]
set top [dbu $block $core_y1]
dict for {lane pair} $macros {
    set model_box [[dict get $pair model] getBBox]
    set wave_box [[dict get $pair wave] getBBox]
    odb::dbBlockage_create $block $west_edge [expr {max($west_low, [$model_box yMin])}] [$model_box xMin] $top
    set west_edge [$wave_box xMax]
    set west_low [$wave_box yMin]
}
odb::dbBlockage_create $block $west_edge $west_low [dbu $block $core_x1] $top

# report
set core_area [expr {$core_width * $core_height}]
set summary [open [file dirname $::env(OUTPUT_DB)]/floorplan.txt w]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "flop_area_um2 %.0f" $flop_area]
puts $summary [format "scan_area_um2 %.0f" $scan_area]
puts $summary [format "planned_cell_area_um2 %.0f" $planned_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_um %.2f %.2f" $core_width $core_height]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "slice_um %.2f" $slice_width]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_area}]]
puts $summary [format "planned_utilization_pct %.1f" [expr {100 * ($planned_area + $macro_area) / $core_area}]]
close $summary

write_db $::env(OUTPUT_DB)
