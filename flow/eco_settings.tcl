# frame status ECO
# Buffers under an added clock gate match the tree's own leaf buffers.
set clock_leaf_buffer sg13g2_buf_4
# An added load on a stream port's net takes this buffer beside the port buffer.
set tap_buffer sg13g2_buf_2
