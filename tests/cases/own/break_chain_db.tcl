# Opens the scan chain at the first added flop of the frame status ECO, for the chain trace's
# bad input.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set inst [$block findInst {u_frame_status.handed$_DFF_PN0_}]
if {$inst eq "NULL"} {
    error "no frame status flop to break"
}
[$inst findITerm SCD] disconnect
write_db $::env(OUTPUT_DB)
