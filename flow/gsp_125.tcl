# Settings of the 125 MHz speed grade, gsp_125, read after flow/settings.tcl. Each one that differs
# from gsp has its reason in the specification's closure plan for the speed grade.

# placement
# The top row of each record queue region is where the entries' nets turn upwards, and at 8.0 ns
# the placement's repair leaves that row fuller than at 8.695 ns: with the entries at 80% of their
# regions, global routing left one edge of lane 3's first region a track over its capacity. At 75%
# the regions are one or two rows taller and keep more Metal2 free for the cells' pins.
set queue_fill 0.75

# power grid
# Each strap pair's via stacks, ten cuts across each strap, block every Metal2 and Metal4 track
# under the 10 um pair, half the vertical tracks of a gcell. Where a pair crosses the top edge of a
# queue region, through which the entries' nets leave upwards, global routing left one edge a
# track over its capacity on Metal2 and on Metal4 (run 52), which lower derates on either layer did
# not clear. Four cuts across free about five tracks on each layer under every strap.
set strap_via_columns 4

# spare cells
# The pool's mix, which the floorplan check compares with the table in spare_table. The clusters
# cover every site outside the queue regions within spare_reach, not only the cells of the first
# placement, because the timing-driven placement after them moves cells by tens of microns.
set spare_cells 1
set spare_table doc/plan.rst
set spare_cluster {
    sg13g2_sdfrbpq_1 4
    sg13g2_slgcp_1 1
    sg13g2_inv_1 3
    sg13g2_nand2_1 3
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_2 2
    sg13g2_dlygate4sd3_1 2
    sg13g2_tielo 5
    sg13g2_tiehi 1
}
set spare_register {
    sg13g2_sdfrbpq_1 32
    sg13g2_slgcp_1 4
    sg13g2_mux2_1 32
    sg13g2_nand2_1 16
    sg13g2_nor2_1 16
    sg13g2_inv_1 4
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_buf_2 8
    sg13g2_dlygate4sd3_1 8
    sg13g2_tielo 28
    sg13g2_tiehi 4
}
set spare_cluster_rows 3
set spare_register_rows 14
set spare_register_pattern {^(u_regs|u_frame_status)\.}
set spare_register_reach 100.0
set spare_reach 150.0
set spare_gap 10.0
set spare_move 120.0
set spare_sweeps 20
set spare_tries 5
set spare_tie_loads 8
set spare_queue_fill 0.75

# routing
# A metal-only change is routed below TopMetal1, which a net that it touches must not hold. With
# TopMetal1 kept over the macros alone, the detailed router still hopped onto it over a macro for
# nets that the global router had kept on Metal5, among them the input net of the read data
# register's bit 16, which the LAST_FRAME change must reroute (run 52). No signal is routed on
# TopMetal1, and the global route on Metal2 to Metal5 has no overflow.
set max_routing_layer Metal5
