source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl
source flow/lanes.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $clock_cluster_diameter

# balancing strings behind the clock gates
# The tree pads a clock gate's branch with a string of buffers that drive only that gate. The
# string is moved behind the gate and placed at it, so the padding switches only while the gate
# is open. The gate's own delay and the string's add up as before.
set moved 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set padding {}
    while {[load_count $net] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend padding [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $padding] == 0} continue
    set last_net [[[lindex $padding 0] findITerm X] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set first_input [[lindex $padding end] findITerm A]
    $clock_pin disconnect
    $clock_pin connect $net
    $first_input disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last_net
    }
    $first_input connect $gated_net
    lassign [$gate getLocation] x y
    foreach buffer $padding {
        $buffer setLocation $x $y
    }
    incr moved [llength $padding]
}
detailed_placement
puts "$moved clock buffers moved behind their clock gates"

# SRAM clock pins
# The tree balances each SRAM against the flops with a string of buffers that drive only that SRAM.
# These are taken out and the clock pin hangs on the branch above them, so every SRAM is clocked
# ahead of the flops that capture its read data. The branch keeps its load count.
dict for {lane pair} [lane_macros $block] {
    dict for {kind macro} $pair {
        set clock_pin [$macro findITerm A_CLK]
        set net [$clock_pin getNet]
        set padding {}
        while {[load_count $net] == 1} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            lappend padding [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[llength $padding] == 0} continue
        $clock_pin disconnect
        foreach buffer $padding {
            set buffer_net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
        }
        $clock_pin connect $net
        puts "[$macro getName]: [llength $padding] clock buffers taken out"
    }
}

# propagated clocks
# Port delays count from the mean clock arrival at the flops, which exists once the tree does, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
timing_reports $reports
clock_reports $reports

write_db $::env(OUTPUT_DB)
write_def $output.def
