# Flush coalescer, the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 50,000 instances
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Ports: drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["desc_*", "cpl_*"]
load_ff = 10.0

# West edge, DRAM cache side
[[timing.port]]
name = ["dirty_*", "inval_*", "notice_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# East edge, flash back-end across the die
[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# South edge, APB and the chip's test controller
[[timing.port]]
name = ["apb_*", "scan_*", "test_mode", "mbist_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan shift: every timed port against its shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_same_bucket_cycles_per_event"
max = 1.0

[[goal]]
figure = "bench_cross_bucket_cycles_per_event"
max = 2.0

# Outline fixed at RTL freeze: 56% utilization on a 1.5:1 die of 273.24 x 183.60 um
[[goal]]
figure = "die_area_um2"
max = 50167.0
