source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT_DIR)/gsp_${mode}_$corner

# one corner per session
# With both corners loaded, the timing model takes the slow clock-to-output for the fast view
# too, which would hide hold misses at the chip level.
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# abstract
if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# constraints without input drive
# The timing model adds an input's driving cell to every arc from that port, clock ports
# included, so the chip would count its own driver twice. A copy of the SDC without the
# set_driving_cell lines is read instead.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set model_sdc $::env(OUTPUT_DIR)/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $model_sdc
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [^\n]*} $messages warning]} {
    error "$model_sdc does not read cleanly: $warning"
}

# parasitics
# The kit's extraction rules hold a single model, so both corners get the same parasitics. The
# functional session extracts them and the shift session of the same corner reads that file.
set spef $::env(SPEF)
if {[info exists ::env(EXTRACT)]} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
}
read_spef $spef

# timing view
write_timing_model -library_name gsp_${mode}_$corner -cell_name gsp $output.lib
report_checks -path_delay max -format slack_only -digits 3
report_checks -path_delay min -format slack_only -digits 3
