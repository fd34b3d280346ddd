lassign $argv out sdc masters
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# spare masters alone
# A spare flop is the scan twin of sg13g2_dfrbpq_1, which the change is mapped to and bound as.
set allowed [split $masters ,]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $allowed} {
        lappend barred $name
    }
}
set_dont_use $barred

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top gsp_last_frame_delta $sources
link_design
read_sdc $sdc

synthesize

report_cell_usage -flat > $out/cells.txt
write_netlist -flat $out/delta.v
