source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# every changed net wired, and only the supplies special
set file [open $::env(NETS)]
set unwired {}
set count 0
foreach line [split [read $file] \n] {
    if {![regexp {^([^#\s]\S*)} $line -> name]} continue
    incr count
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}
close $file
set special {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend special [$net getName]
    }
}
if {[llength $unwired] > 0 || [llength $special] > 0} {
    error "$::env(INPUT_DEF): [llength $unwired] changed nets without wiring, [llength $special] signal nets special"
}
puts "read back: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $count changed nets wired"
