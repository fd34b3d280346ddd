source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# cells of the list in the first highlight group, nets of the second list in the second
proc read_names {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        if {[regexp {^([^#\s]\S*)} $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

set cells 0
foreach name [read_names $::env(CELLS)] {
    if {[$block findInst $name] eq "NULL"} {
        error "no cell $name in $::env(INPUT_DEF)"
    }
    gui::highlight_inst $name 0
    incr cells
}
set nets 0
if {[info exists ::env(NETS)]} {
    foreach name [read_names $::env(NETS)] {
        if {[$block findNet $name] eq "NULL"} {
            error "no net $name in $::env(INPUT_DEF)"
        }
        gui::highlight_net $name 1
        incr nets
    }
}
puts "highlighted $cells cells and $nets nets"

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
}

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
