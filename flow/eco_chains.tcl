source flow/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

proc fail {text} {
    puts "FAIL chains: $text"
    exit 1
}

# clock of each chain, as stitched
set clocks [dict create]
set file [open $::env(CHAINS)]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
        fail "unparsed line in $::env(CHAINS): $line"
    }
    dict set clocks $chain $clock
}
close $file

# Each chain is followed from its scan input through the SCD pins and Q outputs to its scan output.
# Buffers and inverter pairs after a Q output are passed, and exactly one SCD pin or the scan output
# must lie behind them.
proc next_stage {net end} {
    set found {}
    set nets [list [list $net 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current inverted
        if {$current eq $end && !$inverted} {
            lappend found [list end $current]
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

set report [open $::env(OUTPUT) w]
set total 0
dict for {chain clock} $clocks {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set stages [next_stage $net $end]
        if {[llength $stages] != 1} {
            fail "chain $chain branches or stops at net [$net getName] after [llength $flops] flops"
        }
        lassign [lindex $stages 0] kind inst
        if {$kind eq "end"} break
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends at [$inst getName] without reaching scan_out\[$chain\]"
        }
    }
    puts $report [format "chain %d %s %d flops, from %s to %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$scan_flops != $total} {
    fail "the layout has $scan_flops scan flops, the chains hold $total"
}
puts "chains: $total flops in [dict size $clocks] chains"
