lassign $argv out sdc threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# libraries
# The first Liberty file sets the units, so the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# cells left to later steps
# Scan flops come in by swap after the floorplan, delay cells only from hold repair, and the
# clock gates only where the RTL places them.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# registers as written
# Registers keep their names and polarity, and none is merged or dropped as constant, so that
# sign-off's register-by-register check against the RTL pairs every flop before the outline is
# frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top gsp $sources
link_design

# An enable that sits at 1 would let synthesis remove its gate.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat $out/gsp.v

# gated share
set flops 0
set gated 0
set record [open $out/registers.tsv]
while {[gets $record line] >= 0} {
    lassign [split $line \t] name fate instance pin polarity detail
    if {$fate ne "kept"} continue
    incr flops
    if {[string match "*behind the clock gate*" $detail]} {
        incr gated
    }
}
close $record

set results [open $out/results.txt]
set figures [read $results]
close $results
regexp -line {^cells (\d+)} $figures -> cells
regexp -line {^area ([0-9.]+)} $figures -> area
regexp -line {^worst slack (\S+)} $figures -> slack

set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "area_um2 $area"
puts $summary "flops $flops"
puts $summary "gated_flops $gated"
puts $summary [format "gated_pct %.1f" [expr {$flops ? 100.0 * $gated / $flops : 0.0}]]
puts $summary "worst_slack_ns $slack"
close $summary
