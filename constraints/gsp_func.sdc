# The core period is 8.695 ns (115 MHz), unless the environment variable CORE_PERIOD_NS sets
# another: the 125 MHz speed grade sets 8.0.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.695
}
set reg_period 40.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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

# functional mode
# test_mode is 0 in functional use. Holding it selects the synchronized resets in the reset
# synchronizers and leaves the SRAM enables live, which is the structure the crossings rest on.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]

# record and target streams
set stream_inputs [get_ports {rec_in_tvalid rec_in_tdata[*] rec_in_tlast rec_in_tuser tgt_tvalid tgt_tdata[*] rec_out_tready}]
set stream_outputs [get_ports {rec_in_tready tgt_tready rec_out_tvalid rec_out_tdata[*] rec_out_tlast rec_out_tuser}]
set_input_delay {*}$core_arrival -max 3.5 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 3.5 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# The joined ready terms run from each tvalid pin through one gate to the other stream's tready
# pin. They stay timed port to port inside the 1.4 ns that the two budgets leave.

# drive link
set_input_delay {*}$core_arrival -max 4.5 [get_ports drv_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports drv_ready]
set_output_delay {*}$core_arrival -max 4.5 [get_ports {drv_valid drv_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {drv_valid drv_data[*]}]

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 20.0 $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0 $reg_inputs
set_output_delay {*}$reg_arrival -max 20.0 $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0 $reg_outputs

# scan and test ports
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

# scan_en and test_mode are timed on core_clk alone. Their paths into the register-port domain
# fall under the crossing bound below.
set_input_delay {*}$reg_arrival -max [expr {0.5 * $reg_period}] [get_ports scan_in[7]]
set_input_delay {*}$reg_arrival -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_arrival -max [expr {0.5 * $reg_period}] [get_ports scan_out[7]]
set_output_delay {*}$reg_arrival -min 0.0 [get_ports scan_out[7]]

# resets
# Both resets are asserted asynchronously and released through a synchronizer in their own
# domain, so the pins have no input delay. The assertion is bounded to one period of the
# reset's clock, and removal is left to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# core_clk and reg_clk are asynchronous. Every path between them ends on the first stage of a
# two-flop synchronizer (request, acknowledge, core_ready), on a register that a synchronized
# handshake qualifies (held address and data, read data) or, from the core reset's synchronizer,
# on the clears of the register side's acknowledge and core_ready synchronizers, whose inputs are
# 0 while the core reset is released. The bound of one core period lets the held words settle
# before the synchronized level that qualifies them, and hold has no meaning across the boundary.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
