# Settings of the compact outline, gsp_compact, read after flow/settings.tcl. Each one that differs
# from gsp has its reason in the specification's section on the compact outline.

# floorplan
# The outline is derived downward from the die-area goal in whole sites a slice and whole rows:
# 897 sites of 0.48 um a slice and 286 rows of 3.78 um. The starting utilization is the compact's
# own, which the floorplan check holds to the window of the specification's table.
set core_size {1722.24 1081.08}
set utilization 0.66
set compact_table doc/plan.rst

# macros
# The macros keep their places against the slice edges, so the channel is what the narrower
# slice leaves.
set channel_width 110.44

# pins
# 410 south pins at 4.32 um no longer fit the edge. At 3.84 um each lane's 96 pins stand as one
# group inside its own slice, from the pin file written by flow/make_pins.tcl lanes. The west row
# takes a 2.52 um pitch on Metal3, so that it ends below lane 0's model table.
set pin_file flow/gsp_compact.pins
set pin_pitch {south 3.84 north 4.32 west 2.52}

# placement
# At 3.84 um a byte's pins span 57.8 um. Its region stands 2.5 um in from the outer pins, holds
# three flops a row and is sized in whole cells a row, and the eleven entry gates are spread two
# to a byte (review case C2). At 85% of the places a region takes 36 rows and fills 78.6% of its
# area, as gsp's regions do. At 80% it took 38 rows, and the clusters that cover the feet of the
# gaps between regions had to stand on the regions' top rows, where the entries' nets turn upwards:
# global routing left one Metal2 edge over its capacity there.
set queue_fill 0.85
set queue_channel 5.0
set queue_whole_cells 1
set queue_gates_per_byte 2

# spare cells
# The pool of the Spare pool section: the same cluster and register pool, placed by the same rules.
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
set spare_queue_fill 0.8
# A cluster right above a region covers the foot of a gap between regions only within about 28 um
# of it in x, so the places for clusters are tried every 10 sites (4.80 um) instead of 41.
set spare_place_pitch 4.8
# Clusters keep a row off the queue regions, whose top rows need the Metal2 tracks over them.
set spare_region_gap 3.78

# routing
# A later metal-only change is routed below TopMetal1, so TopMetal1 serves over the macros alone,
# as in the 125 MHz speed grade.
set topmetal_over_macros_only 1
