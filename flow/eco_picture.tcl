source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# The cells that the start DEF lacks are highlighted, and the picture shows the box around them
# with a margin.
set start [dict create]
set file [open $::env(START_DEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS*" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set start $name 1
    }
}
close $file

set units [$block getDbUnitsPerMicron]
set box {}
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    gui::highlight_inst [$inst getName] 0
    incr added
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
            [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
}
puts "highlighted $added added cells"
set margin [expr {40 * $units}]
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] {expr {double($value) / $units}}]

# about 1600 pixels across
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1600.0}]
save_image -resolution $resolution -area $area \
    -display_option [list "Rows/$site" false] \
    -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} \
    -display_option {"Nets/Signal" false} \
    -display_option {"Nets/Clock" false} \
    -display_option {"Nets/Reset" false} \
    -display_option {"Nets/Tie off" false} \
    -display_option {"Nets/Scan" false} \
    -display_option {"Instances/Physical/Fill cell" false} \
    $::env(OUTPUT_PNG)
exit
