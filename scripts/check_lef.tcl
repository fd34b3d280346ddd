source flow/settings.tcl
source scripts/netlist_ports.tcl

set failures 0
set ports [netlist_ports $::env(NETLIST)]

read_lef $tech_lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster gsp]
if {$master eq "NULL"} {
    puts "FAIL lef: $::env(LEF) has no macro gsp"
    exit 1
}

# shapes by layer
proc layers {boxes} {
    lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]
}

# signal pins
set supplies [dict create VDD POWER VSS GROUND]
set found 0
foreach term [$master getMTerms] {
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
    set pin_layers [layers $boxes]
    if {[dict exists $supplies $name]} {
        if {[$term getSigType] ne [dict get $supplies $name] || $direction ne "inout"} {
            fail "lef: $name is [$term getSigType] $direction, not [dict get $supplies $name] inout"
        }
        if {$pin_layers ne $top_layer} {
            fail "lef: $name has shapes on {$pin_layers}, not on $top_layer alone"
        }
        dict unset supplies $name
        continue
    }
    if {![dict exists $ports $name]} {
        fail "lef: pin $name is not a port of the netlist"
        continue
    }
    if {$direction ne [dict get $ports $name]} {
        fail "lef: pin $name is $direction, the netlist has [dict get $ports $name]"
    }
    if {[llength $boxes] == 0} {
        fail "lef: pin $name has no shape"
    }
    if {"TopMetal2" in $pin_layers} {
        fail "lef: pin $name has a shape on TopMetal2"
    }
    dict unset ports $name
    incr found
}
foreach name [dict keys $supplies] {
    fail "lef: supply pin $name is missing"
}
foreach name [dict keys $ports] {
    fail "lef: port $name has no pin"
}

# obstructions
set obstruction_layers [layers [$master getObstructions]]
if {"TopMetal2" in $obstruction_layers} {
    fail "lef: an obstruction lies on TopMetal2"
}

if {$failures > 0} {
    exit 1
}
puts "check_lef PASS: $found signal pins as in the netlist, VDD and VSS on $top_layer,\
    obstructions on [join $obstruction_layers {, }], nothing on TopMetal2"
