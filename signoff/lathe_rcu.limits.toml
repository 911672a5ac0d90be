# Lathe-RCU block: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak-workload power, with static drop linear in current

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 50.0                   # 20 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0                   # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.25]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Port budgets by interface
[[timing.port]]
name = "resp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "stim_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "flag_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ing_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "egr_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]              # 40% of the shift period for the tester
output_ns = [0.0, 8.0]

# Throughput and fail-flag latency, from the testbench's workload run
[[goal]]
figure = "bench_pattern_overhead_cycles"
max = 8

[[goal]]
figure = "bench_flag_latency_cycles"
max = 4

# Outline fixed at RTL freeze: 2,830.56 um x 1,769.04 um (1.6:1), 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5007300
max = 5007400
