source flow/settings.tcl
source flow/load.tcl
source flow/lanes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]

proc hilbert {x y order} {
    set size [expr {1 << $order}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return ""
}

global_placement -timing_driven -density $place_density

buffer_ports -inputs -outputs

# scan enable tree
# Placement repair may already have split the enable net with buffers and inverter pairs. These
# are taken out below the port buffer, and the tree is built anew over all the enable pins.
set root [[$block findBTerm $scan_enable] getNet]
set port_loads [net_loads $root]
if {[llength $port_loads] == 1 && [repeater [[lindex $port_loads 0] getInst]] eq "buffer"} {
    set root [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set nets [list $root 0]
set sinks {}
set repeaters {}
while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach load [net_loads $net] {
        set inst [$load getInst]
        set kind [repeater $inst]
        if {$kind eq ""} {
            if {$inverted} {
                error "[$inst getName] takes scan_en inverted"
            }
            lappend sinks $load
            continue
        }
        lappend repeaters $inst
        lappend nets [[output_pin $inst] getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    }
}
foreach inst $repeaters {
    set net [[output_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $sinks] pins, [llength $repeaters] repeaters taken out"

# Loads are taken in the order of a Hilbert curve over the die and grouped by the fanout limit,
# so every buffer drives a compact cluster. Levels are added until the root drives few enough.
set loads $sinks
set die [$block getDieArea]
set scale [expr {max([$die dx], [$die dy]) / 1024.0}]
set buffer_master [$db findMaster $tree_buffer]
set level 0
while {[llength $loads] > $tree_fanout} {
    incr level
    set keyed [lmap load $loads {
        lassign [pin_location $load] x y
        list [hilbert [expr {int($x / $scale)}] [expr {int($y / $scale)}] 10] $load
    }]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $tree_fanout} {
        set group [lrange $ordered $first [expr {$first + $tree_fanout - 1}]]
        set name "scan_enable_tree_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [pin_location $load] x y
            incr sum_x $x
            incr sum_y $y
            $load disconnect
            $load connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
    }
    set loads $next
}
foreach load $loads {
    $load connect $root
}
puts "scan enable tree: $level levels"

repair_design

global_connect
detailed_placement
improve_placement
check_placement

# supplies and macros
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are unconnected"
}
check_macros $block

# timing
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "the constraints leave gaps, see $reports/check_setup.txt"
}
report_worst_slack -max -digits 3 > $reports/timing.txt
report_tns -max -digits 3 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# supply drop estimate
# Inputs toggle at 0.2 per cycle here, an estimate with no testbench activity behind it.
set_power_activity -input -activity 0.2
report_power > $reports/power.txt
utl::redirectFileBegin $reports/ir.txt
analyze_power_grid -net VDD
analyze_power_grid -net VSS
utl::redirectFileEnd

write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v
