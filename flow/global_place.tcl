source flow/settings.tcl
source flow/load.tcl
source flow/lanes.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# record queue regions
# Byte k of a lane's queue holds bits 8k to 8k+7 of all eleven entries, and its region lies over
# the byte's rec_in and rec_out pins. The lane's clock gates join a middle byte, or, where
# queue_gates_per_byte is set, entry k's gate joins byte k / queue_gates_per_byte. The regions are
# inclusive, because the write gates and read multiplexers, which synthesis leaves unnamed, belong
# among the entries.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp $queue_pattern [$inst getName] -> lane]} continue
    if {[regexp {\.data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        dict lappend groups "$lane [expr {$bit / 8}]" $inst
    } elseif {$queue_gates_per_byte > 0 && [regexp {\.g_entry\\?\[([0-9]+)\\?\]\.u_gate} [$inst getName] -> entry]} {
        dict lappend groups "$lane [expr {$entry / $queue_gates_per_byte}]" $inst
    } else {
        dict lappend groups "$lane $queue_gate_byte" $inst
    }
}
if {[dict size $groups] != $lanes * 6} {
    error "found [dict size $groups] record queue bytes, expected [expr {$lanes * 6}]"
}

set slice_width [expr {[microns $block [$core dx]] / $lanes}]
set macros [lane_macros $block]
set y0 [microns $block [$core yMin]]
set fullest [dict create]
dict for {key members} $groups {
    set lane [lindex $key 0]
    if {![dict exists $fullest $lane] || [llength $members] > [dict get $fullest $lane]} {
        dict set fullest $lane [llength $members]
    }
}
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key lane byte
    set members [dict get $groups $key]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
    set pin_xs {}
    for {set bit [expr {48 * $lane + 8 * $byte}]} {$bit < 48 * $lane + 8 * $byte + 8} {incr bit} {
        foreach port [list rec_in_tdata\[$bit\] rec_out_tdata\[$bit\]] {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            lappend pin_xs [microns $block [$box xMin]] [microns $block [$box xMax]]
        }
    }
    set x0 [expr {[tcl::mathfunc::min {*}$pin_xs] + $queue_channel / 2}]
    set x1 [expr {[tcl::mathfunc::max {*}$pin_xs] - $queue_channel / 2}]
    if {$queue_whole_cells} {
        # whole cells a row: as many rows as the lane's fullest byte needs at queue_fill when each
        # row holds as many of the widest member as fit across the region
        set widest [tcl::mathfunc::max {*}[lmap inst $members {microns $block [[$inst getMaster] getWidth]}]]
        set per_row [expr {int(($x1 - $x0) / $widest)}]
        if {$per_row < 1} {
            error [format "queue byte %d of lane %d is %.2f um wide, narrower than its widest cell" $byte $lane [expr {$x1 - $x0}]]
        }
        set rows [expr {ceil([dict get $fullest $lane] / double($per_row) / $queue_fill)}]
    } else {
        set rows [expr {ceil($area / $queue_fill / ($x1 - $x0) / $row_height)}]
    }
    set y1 [expr {$y0 + $rows * $row_height}]

    set slice_x0 [expr {[microns $block [$core xMin]] + $lane * $slice_width}]
    set band_top [expr {[microns $block [[[dict get $macros $lane model] getBBox] yMin]] - [lindex $macro_halo 1]}]
    if {$x0 < $slice_x0 || $x1 > $slice_x0 + $slice_width || $y1 > $band_top} {
        error [format "queue byte %d of lane %d needs %.2f %.2f %.2f %.2f um, outside the south band of its slice" \
            $byte $lane $x0 $y0 $x1 $y1]
    }

    set name queue_${lane}_$byte
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $block $x0] [dbu $block $y0] [dbu $block $x1] [dbu $block $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "%s: %d cells, %.0f um2, region %.2f %.2f %.2f %.2f um" $name [llength $members] $area $x0 $y0 $x1 $y1]
}

# The first placement only orders the scan chains, so it goes by wire length alone.
global_placement -density $place_density

write_db $::env(OUTPUT_DB)
