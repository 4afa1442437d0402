# rml_vote_133: the voting partition at the 133 MHz speed grade, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 15,000 cells planned for one partition
cells = 30000

# 3% per rail in all, shared with the top, whose drop adds to this one
[limits]
ir_drop_pct = 1.5

# Metal1 to TopMetal1, grid on Metal5 and TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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

# vote loop: at most 5 cycles from queue to written count, without contention
[[goal]]
figure = "bench_vote_loop_cycles"
max = 5

# outline fixed at RTL freeze: 1,073.28 x 1,394.82 um (1.3:1) from 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1494000
max = 1500000
