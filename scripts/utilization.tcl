source flow/settings.tcl
source scripts/views.tcl

set start_utilization $utilization
set def $::env(DEF)
need_file utilization $def
read_views $def
set block [ord::get_db_block]
set units [$block getDefUnits]

# The core is the box of the rows, which the floorplan cut around the macros.
if {[llength [$block getRows]] == 0} {
    fail "utilization: $def has no rows, so its core is unknown"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

# Cells, taps and macros count, and fill and decap (class CORE SPACER) do not.
set used 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "utilization: [$inst getName] is not placed in $def"
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr count
}

set text [format "utilization: %.1f%% of the %.0f um2 core in %s (%d cells, taps and macros, %.0f um2), against the planned starting utilization of %.0f%%" \
    [expr {100 * $used / $core_area}] $core_area $def $count $used [expr {100 * $start_utilization}]]
set output [open $::env(OUTPUT) w]
puts $output $text
close $output
puts $text
