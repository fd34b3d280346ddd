create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# record stream, one bit past the 192-bit bus
set_input_delay -clock core_clk -max 5.0 [get_ports {rec_in_tdata[192]}]
set_input_delay -clock core_clk -min 1.4 [get_ports {rec_in_tdata[192]}]
