source flow/settings.tcl
source flow/load_corners.tcl
source flow/reports.tcl

set output [file rootname $::env(OUTPUT_DB)]
set reports [file dirname $::env(OUTPUT_DB)]
set block [ord::get_db_block]

# filler
filler_placement $fill_cells
global_connect
check_placement

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are unconnected"
}

# final views
write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

# extracted timing
set ::clock_tree_built 1
read_constraints $::env(SDC)
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.spef
foreach corner $corners {
    read_spef -corner $corner $output.spef
}
timing_reports $reports
clock_reports $reports

# GDS
exec klayout -zz -r flow/merge_gds.py \
    -rd layer_technology=$platform/sg13g2.lyt -rd layer_map=$layer_map \
    -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs]] \
    -rd gds_files=[join [concat $cell_gds $macro_gds]] \
    -rd def_file=$output.def -rd gds_file=$output.gds -rd top_name=gsp >@ stdout 2>@ stderr
