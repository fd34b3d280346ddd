# TINIAN-GSP: the specification's sign-off limits for gsp_compact, release 1.4's function at 115 MHz
# in a compact outline. Every limit is that of gsp_eco but the die area.
# Targets are at the slow corner (1.08 V, 125 C) with OCV; hold also at the fast corner.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells as placed

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 stays with the chip grid
top_supply_layer = "TopMetal1"

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

# clocks: scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets, functional mode
[[timing.port]]
name = ["rec_in_*", "rec_out_*", "tgt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]              # frame-buffer DMA streams
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["drv_*"]
modes = ["func"]
input_ns = [0.0, 4.5]              # drive-code link to the source-driver serializer
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]             # register port on reg_clk
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]            # scan ports idle in functional mode
output_pct = [0.0, 50.0]

# port budgets, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drive and load at every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and latency from the bench's workload run
[[goal]]
figure = "bench_mpix_per_s"        # FIGURE mpix_per_s: steady-state pixels per microsecond
min = 460.0

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: record-in to record-out, no backpressure
max = 10

# compact outline: at most 85% of the die of gsp and gsp_eco (2,264,734 um2). The outline is derived
# from this goal, so the compact starts at about 63% utilization (65% with the tree and repair
# allowance) where gsp starts at 54%; the project's floorplan check holds each to its own figure.
[[goal]]
figure = "die_area_um2"
max = 1925000
