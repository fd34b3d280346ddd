source constraints/gsp_func.sdc

# The record stream's ready is budgeted 7.8 ns into the core cycle, too late for the stream
# output's clock gates to take their enables.
set_input_delay {*}$core_arrival -max 7.8 [get_ports rec_out_tready]
