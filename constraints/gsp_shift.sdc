set shift_period 40.0
set port_budget 20.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The SRAM clock pins are characterized up to 0.38 ns of slew at the fast corner, the narrowest
# range of any pin on the clock trees.
set_max_transition -clock_path 0.38 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# Shift holds scan_en and test_mode at 1. Every clock gate is then open, the scan flops take
# their scan inputs, and the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]

# core_clk ports
set core_inputs [get_ports {rec_in_tvalid rec_in_tdata[*] rec_in_tlast rec_in_tuser tgt_tvalid tgt_tdata[*] rec_out_tready drv_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rec_in_tready tgt_tready rec_out_tvalid rec_out_tdata[*] rec_out_tlast rec_out_tuser drv_valid drv_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# The tester treats the stream pins as static in shift, and the two joined ready terms have no
# time left once both 20 ns budgets are taken. No scan data passes them, so only these two
# port-to-port paths are cut in this mode.
set_false_path -from [get_ports {rec_in_tvalid tgt_tvalid}] -to [get_ports {rec_in_tready tgt_tready}]

# reg_clk ports
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_arrival -max $port_budget $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $reg_inputs
set_output_delay {*}$reg_arrival -max $port_budget $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $reg_outputs

# resets
# In test mode the reset pins drive the flops' clears directly. The tester holds them still
# while it shifts, so they are bounded like the other ports and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $port_budget
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# clock crossing
# The chains never mix the clocks, and both shift clocks come from the tester without a known
# phase. The functional crossings between the clocks stay bounded, at half the shift period,
# and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $port_budget
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $port_budget
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
