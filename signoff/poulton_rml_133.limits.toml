# poulton_rml_133: the top at the 133 MHz speed grade, with four placed copies of rml_vote_133
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 17,000 cells planned for the top's own logic
cells = 34000

# 3% per rail in all, shared with the partitions, whose drop adds to this one
[limits]
ir_drop_pct = 1.5

# all seven layers, TopMetal2 for the chip's power feed
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# core clock, 133 MHz in function and 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz and asynchronous to the core; in scan shift the APB registers shift on clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

# edge stream, west edge
[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# marker records, east edge
[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# APB3, north edge, on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan data, south edge, in scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# any other timed port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every other port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one edge every 4 cycles, sustained, on the marker workload
[[goal]]
figure = "bench_edge_interval_x100"
max = 400

# throughput: one edge every 4 cycles, sustained, on the worst rate run (straight lines, bars)
[[goal]]
figure = "bench_worst_interval_x100"
max = 400

# vote loop: at most 5 cycles from queue to written count, without contention
[[goal]]
figure = "bench_vote_loop_cycles"
max = 5

# outline fixed at RTL freeze: 2,413.92 x 3,379.32 um (1.4:1), channels of 60 um
[[goal]]
figure = "die_area_um2"
min = 8141000
max = 8174000
