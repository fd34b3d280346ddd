# mapping of the metal-only ECO's change onto spare masters
# Its inputs are register outputs and the input nets of the read data register, and its outputs
# drive register inputs, so each side takes about a register's clock-to-output and setup.
create_clock -name core_clk -period 8.0 [get_ports clk]

set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 1.0 -clock core_clk [all_outputs]
