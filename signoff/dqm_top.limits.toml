# Uelzen-DQM top level (dqm_top): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 48000  # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.64  # this level's 0.8% share of the 2% limit, divided by 1.25 for the workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]
modes = ["func", "bist"]

[[timing.clock]]
name = "pclk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]
modes = ["func", "bist"]

[[timing.clock]]
name = "tck"
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]
modes = ["func", "bist", "capture", "shift"]

[[timing.clock]]
name = "test_clk"
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]
modes = ["capture", "shift"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
modes = ["func", "bist"]

[[timing.port]]
name = "deq_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
modes = ["func", "bist"]

[[timing.port]]
name = "tod_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
modes = ["func", "bist"]

[[timing.port]]
name = "drop_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
modes = ["func", "bist"]

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
modes = ["func", "bist"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
modes = ["func", "bist"]

[[goal]]
figure = "bench_cycles_per_pair"  # one enqueue and one dequeue a port per minimum frame at 1 Gb/s
max = 105

[[goal]]
figure = "die_area_um2"  # 5:1 outline at 62% utilization of every level, from the areas measured at RTL freeze (about 5,170 x 1,033 um)
max = 5340000
