source flow/settings.tcl
source scripts/views.tcl

set netlist $::env(NETLIST)
need_file gating $netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_corner slow
read_verilog $netlist
link_design gsp

set min_share 0.85
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set repeater_masters {sg13g2_buf_* sg13g2_inv_*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each flop's clock pin is followed back through buffers and inverters. The first cell that is
# neither must be a clock gate, or the net must come from a clock port.
set gated 0
set free {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set net [$iterm getNet]
    set source ""
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
                set source port
            }
            break
        }
        set master [[$from getInst] getMaster]
        if {[matches [$master getName] $gate_masters]} {
            set source gate
            break
        }
        if {![matches [$master getName] $repeater_masters]} {
            break
        }
        set net NULL
        foreach input [[$from getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    switch -- $source {
        gate {
            incr gated
        }
        port {
            lappend free [string map {\\ {}} [$inst getName]]
        }
        default {
            fail "gating: the clock of [$inst getName] comes from neither a clock gate nor a port"
        }
    }
}

set flops [expr {$gated + [llength $free]}]
if {$flops == 0} {
    fail "gating: $netlist has no flops"
}
set share [expr {double($gated) / $flops}]
set verdict [expr {$share >= $min_share ? "PASS" : "FAIL"}]
set output [open $::env(OUTPUT) w]
foreach channel [list stdout $output] {
    puts $channel [format "%s gating: %d of %d flops behind a clock gate, %.1f%% (limit %.0f%%), in %s" \
        $verdict $gated $flops [expr {100 * $share}] [expr {100 * $min_share}] $netlist]
    puts $channel "free-running flops:"
    foreach name [lsort $free] {
        puts $channel "  $name"
    }
}
close $output
exit [expr {$verdict ne "PASS"}]
