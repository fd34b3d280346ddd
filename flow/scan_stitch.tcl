source flow/settings.tcl
source flow/load.tcl
source flow/lanes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Follows a clock pin back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set clock [$inst findITerm CLK]
        set inputs [input_pins $inst]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# clock domains
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni [list $core_clock $reg_clock]} {
        error "flop [$inst getName] is clocked from '$port'"
    }
    dict set domains $inst $port
}

# A synchronizer's first stage takes a constant or a flop of the other clock on D, and its Q
# feeds only the D pin of the next stage. A chain must not end on one, since its scan output
# would load the stage.
proc first_stage {inst} {
    global domains
    set source [driver [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        return 0
    }
    set from [$source getInst]
    if {[dict exists $domains $from]} {
        if {[dict get $domains $from] eq [dict get $domains $inst]} {
            return 0
        }
    } elseif {[llength [input_pins $from]] > 0} {
        return 0
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    set loads 0
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
            incr loads
            set target $load
        }
    }
    return [expr {$loads == 1 && [dict exists $domains [$target getInst]]
        && [[$target getMTerm] getName] eq "D"}]
}

# chain order
# A chain runs east along the lower half of its band of rows and back west along the upper half,
# so both of its ends lie near the scan pins on the west edge. Within a half the flops are taken
# column by column, up one column and down the next.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops eastward column} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        if {!$eastward} {
            set index [expr {-$index}]
        }
        lappend keyed [list $index $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc by_height {flops} {
    set keyed [lmap inst $flops {list [lindex [centre $inst] 1] $inst}]
    return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc out_and_back {flops column} {
    set flops [by_height $flops]
    set middle [expr {[llength $flops] / 2}]
    set lower [snake [lrange $flops 0 $middle-1] 1 $column]
    set upper [snake [lrange $flops $middle end] 0 $column]
    set chain [concat $lower $upper]
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} {
        error "every flop of a chain is a synchronizer's first stage"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    return $chain
}

set column [dbu $block $chain_column]
set core_flops [by_height [dict keys [dict filter $domains value $core_clock]]]
set reg_flops [dict keys [dict filter $domains value $reg_clock]]
set chains [dict create]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set next [expr {($chain + 1) * $count / $core_chains}]
    dict set chains $chain [out_and_back [lrange $core_flops $first $next-1] $column]
}
dict set chains $reg_chain [out_and_back $reg_flops $column]

# stitching
# Each scan output keeps the buffer that drove it from a tie cell and now carries the chain's
# last flop.
set report [open [file dirname $::env(OUTPUT_DB)]/chains.txt w]
dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName].scan"]
        }
        set previous [$q getNet]
    }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set source [driver $output]
    if {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        [lindex [input_pins [$source getInst]] 0] connect $previous
    } else {
        if {$source ne "NULL"} {
            $source disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output
    }
    puts $report [format "chain %d %s %d flops, from %s to %s" $chain \
        [dict get $domains [lindex $flops 0]] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

foreach inst [dict keys $domains] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "flop [$inst getName] is in no chain"
    }
}

write_db $::env(OUTPUT_DB)
