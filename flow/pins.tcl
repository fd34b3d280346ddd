source flow/settings.tcl
source flow/lanes.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns $block [$die xMax]]
set die_y1 [microns $block [$die yMax]]
set core [$block getCoreArea]

# pin order
set groups [dict create]
set listed [dict create]
set order {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer group port
    if {[$block findBTerm $port] eq "NULL"} {
        error "$pin_file names $port, which gsp does not have"
    }
    if {$layer ni $pin_layers} {
        error "$pin_file puts $port on $layer"
    }
    if {[dict exists $listed $port]} {
        error "$pin_file lists $port twice"
    }
    dict set listed $port 1
    if {![dict exists $groups "$edge $group"]} {
        lappend order $edge $group
    }
    dict lappend groups "$edge $group" [list $port $layer]
}
close $file
foreach bterm [$block getBTerms] {
    if {![dict exists $listed [$bterm getName]]} {
        error "[$bterm getName] is missing from $pin_file"
    }
}

# group centres
# The stream pins are centred on the south edge and the host pins climb the west edge from its
# foot. Each lane's drive pins sit above the channel between its two macros.
set centres [dict create]
dict set centres south dma [expr {$die_x1 / 2}]
dict set centres north centre [expr {$die_x1 / 2}]
dict for {lane pair} [lane_macros $block] {
    set east [microns $block [[[dict get $pair model] getBBox] xMax]]
    set west [microns $block [[[dict get $pair wave] getBBox] xMin]]
    dict set centres north lane$lane [expr {($east + $west) / 2}]
}
# Where the south row is split by lane (groups queue0 to queue3), each lane's group is centred
# under its slice and then moved away from the central group until one pitch parts them, and the
# step stops on a group that would leave its slice.
set south_pitch [dict get $pin_pitch south]
if {[dict exists $groups "south dma"]} {
    set dma_span [expr {([llength [dict get $groups "south dma"]] - 1) * $south_pitch}]
    set dma_x0 [expr {[dict get $centres south dma] - $dma_span / 2}]
    set dma_x1 [expr {[dict get $centres south dma] + $dma_span / 2}]
}
set core_x0 [microns $block [$core xMin]]
set slice_width [expr {[microns $block [$core dx]] / $lanes}]
foreach key [dict keys $groups "south queue*"] {
    set lane [string range [lindex $key 1] 5 end]
    set span [expr {([llength [dict get $groups $key]] - 1) * $south_pitch}]
    set slice_x0 [expr {$core_x0 + $lane * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    set centre [expr {($slice_x0 + $slice_x1) / 2}]
    if {[info exists dma_x0]} {
        if {$centre < $dma_x0 && $centre + $span / 2 > $dma_x0 - $south_pitch} {
            set centre [expr {$dma_x0 - $south_pitch - $span / 2}]
        } elseif {$centre > $dma_x1 && $centre - $span / 2 < $dma_x1 + $south_pitch} {
            set centre [expr {$dma_x1 + $south_pitch + $span / 2}]
        }
    }
    if {$centre - $span / 2 < $slice_x0 || $centre + $span / 2 > $slice_x1} {
        error [format "south group %s needs x = %.2f to %.2f um, outside its slice from %.2f to %.2f um" \
            [lindex $key 1] [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] $slice_x0 $slice_x1]
    }
    dict set centres south [lindex $key 1] $centre
}
set west_count [llength [dict get $groups "west host"]]
dict set centres west host [expr {[microns $block [$core yMin]] + $west_pin_start
    + ($west_count - 1) * [dict get $pin_pitch west] / 2}]

# placement
# Positions are snapped to the edge's track grid before the pins are placed.
foreach {edge group} $order {
    set pitch [dict get $pin_pitch $edge]
    set members [dict get $groups "$edge $group"]
    set grid [expr {$edge eq "west" ? $track_y_pitch : $track_x_pitch}]
    set start [expr {[dict get $centres $edge $group] - ([llength $members] - 1) * $pitch / 2}]
    set start [expr {$grid * round($start / $grid)}]
    set index 0
    foreach member $members {
        lassign $member port layer
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            south {set location [list $along 0]}
            north {set location [list $along $die_y1]}
            west {set location [list 0 $along]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

write_db $::env(OUTPUT_DB)
