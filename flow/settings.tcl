# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set model_master RM_IHPSG13_1P_256x64_c2_bm_bist
set wave_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$model_master.lef $kit/sg13g2_sram/lef/$wave_master.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${model_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${wave_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${model_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${wave_master}_fast_1p32V_m55C.lib]
set corners {slow fast}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set rc_script $platform/setRC.tcl

# floorplan
set utilization 0.54
set aspect_ratio 1.6
set lanes 4
set lane_pattern {g_lane\\?\[([0-9]+)\\?\]}
set site CoreSite
set site_width 0.48
set row_height 3.78
set die_margin {10.08 11.34}
# Core frozen at RTL freeze, from the netlist of 21,890 cells at 54% utilization and 1.6 to 1.
set core_size {1875.84 1171.80}
# Share of the scanned cell area that the clock tree, the scan enable tree, port buffers and
# repair are expected to add after the floorplan.
set later_cells 0.08

# macros
set model_orient R90
set wave_orient R270
set back_gap 10.0
set channel_width 150.0
set macro_halo {10.0 5.0}

# tracks
# Metal1 to Metal5 run on the cells' own grid. TopMetal2 gets no tracks, so nothing routes there.
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layer TopMetal1

# pins
set pin_file flow/gsp.pins
set pin_pitch {south 4.32 north 4.32 west 3.36}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set west_pin_start 20.16

# scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_clock core_clk
set reg_clock reg_clk
set core_chains 7
set reg_chain 7
set chain_column 20.0
set scan_enable scan_en
set tree_fanout 8
set tree_buffer sg13g2_buf_4

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_spacing 2.0
set strap_pitch 80.0
# Where it is set, the via stack from each rail up to a strap has at most this many cuts across,
# which frees the Metal2 and Metal4 tracks under the rest of the strap (0 fills the strap's width).
set strap_via_columns 0
# depth of the VDD! stripes from a macro's pin edge
set pin_band 38.825

# placement
# Each byte of a lane's record queue is held in a region above its pins, below the model table.
# The regions stand a channel apart and are sized so that their entries fill the given share of
# them. The placer raises its target density inside them to match.
set queue_pattern {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.g_entry}
set queue_gate_byte 3
set queue_channel 8.0
set queue_fill 0.8
# A layout whose regions are too narrow for the area rule sizes them in whole cells a row, and
# spreads the clock gates over the bytes so many to a byte (0 puts them all in queue_gate_byte).
set queue_whole_cells 0
set queue_gates_per_byte 0
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.45
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# spare cells
# A grade that keeps spare cells for metal-only changes turns them on and gives the pool.
set spare_cells 0
set spare_place_pitch 20.0
set spare_region_gap 0.0
set topmetal_over_macros_only 0
set topmetal_tile 20.0

# clock tree
# Without sg13g2_buf_16 the buffers ahead of the clock gates, which switch on every cycle, draw
# about a quarter less. Sink clusters are held to 90 um across, because wider ones made the tree
# later, which costs setup on scan_en into the register port.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_diameter 90.0

# timing repair
# Hold is repaired to 0.1 ns, because hold into the kit's SRAMs has needed that much at sign-off.
set setup_margin 0.05
set hold_margin 0.1

# routing
# Global routing keeps back 30% of Metal2 and Metal3 for the cells' pin access and 15% of Metal4
# and Metal5. TopMetal1 keeps all of its tracks, since the straps already block most of them and
# it is the only vertical layer over the macros. The router starts only from a global route within
# this setup slack.
set route_adjustments {Metal2-Metal3 0.3 Metal4-Metal5 0.15 TopMetal1 0}
set route_setup_floor -0.1
set antenna_diode sg13g2_antennanp
set extraction_rules $platform/IHP_rcx_patterns.rules

# finish
# Decap cells break Metal1 spacing (M1.b) in the kit's rules, so rows are filled with plain filler.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [list $kit/sg13g2_sram/gds/$model_master.gds $kit/sg13g2_sram/gds/$wave_master.gds]
set layer_map $platform/sg13g2.map

# picture
set picture_resolution 1.0

# speed grade
# A speed grade's own settings, named by FLOW_SETTINGS, are read last and override those above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
