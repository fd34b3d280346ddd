source flow/settings.tcl
source flow/lanes.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_x1 [microns $block [$core xMax]]
set core_width [expr {$core_x1 - $core_x0}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# Every macro gets one VDD and VSS pair over the band of its VDD! stripes, next to the pin edge,
# and pairs over the band of its VDDARRAY! stripes, which lies more than 45 um behind it. Further
# pairs fill each stretch between them that is wider than the strap pitch. A filling pair that
# would straddle a macro edge is moved onto the macro, since a strap that only touches a macro's
# stripes gets no via.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set half [expr {$pair_width / 2}]
set centres {}
set spans {}
dict for {lane pair} [lane_macros $block] {
    dict for {kind inst} $pair {
        set box [$inst getBBox]
        set x0 [microns $block [$box xMin]]
        set x1 [microns $block [$box xMax]]
        lappend spans [list $x0 $x1]
        set array [[$inst findITerm VDDARRAY!] getBBox]
        set array_x0 [microns $block [$array xMin]]
        set array_x1 [microns $block [$array xMax]]
        if {[$array xMin] == [$box xMin]} {
            lappend centres [expr {$x1 - $pin_band / 2}]
        } else {
            lappend centres [expr {$x0 + $pin_band / 2}]
        }
        set count [expr {max(1, int(($array_x1 - $array_x0) / $strap_pitch))}]
        for {set index 0} {$index < $count} {incr index} {
            lappend centres [expr {$array_x0 + ($index + 0.5) * ($array_x1 - $array_x0) / $count}]
        }
    }
}
set filled {}
set previous [expr {$core_x0 - $half}]
foreach centre [concat [lsort -real $centres] [expr {$core_x1 + $half}]] {
    set extra [expr {int(ceil(($centre - $previous) / $strap_pitch)) - 1}]
    for {set index 1} {$index <= $extra} {incr index} {
        set fill [expr {$previous + $index * ($centre - $previous) / ($extra + 1)}]
        foreach span $spans {
            lassign $span x0 x1
            if {$fill - $half < $x0 && $fill + $half > $x0} {
                set fill [expr {$x0 + $half + $strap_spacing}]
            } elseif {$fill - $half < $x1 && $fill + $half > $x1} {
                set fill [expr {$x1 - $half - $strap_spacing}]
            }
        }
        lappend filled $fill
    }
    lappend filled $centre
    set previous $centre
}
set centres [lrange $filled 0 end-1]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach centre $centres {
    set offset [expr {$centre - ($strap_width + $strap_spacing) / 2 - $core_x0}]
    set offset [expr {$track_x_pitch * round($offset / $track_x_pitch)}]
    add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
        -pitch $core_width -offset $offset -number_of_straps 1 -starts_with POWER
}
set connect_options {}
if {$strap_via_columns > 0} {
    lappend connect_options -max_columns $strap_via_columns
}
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] {*}$connect_options

# macro grids
define_pdn_grid -name sram -macro -cells [list $model_master $wave_master] -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]

pdngen

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
