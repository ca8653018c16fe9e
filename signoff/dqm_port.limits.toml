# Uelzen-DQM port partition (dqm_port): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 44000  # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.96  # this level's 1.2% share of the 2% limit, divided by 1.25 for the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]
modes = ["func", "bist"]

[[timing.clock]]
name = "clk"
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]
modes = ["capture", "shift"]

[[goal]]
figure = "bench_cycles_per_pair"  # one enqueue and one dequeue a port per minimum frame at 1 Gb/s
max = 105

[[goal]]
figure = "die_area_um2"  # 62% utilization, from the areas measured at RTL freeze
max = 1050000
