source flow/settings.tcl
source flow/load.tcl

# The first placement only orders the scan chains, so it goes by wire length alone.
global_placement -density $place_density

write_db $::env(OUTPUT_DB)
