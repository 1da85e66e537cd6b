# Top level: link inputs, crossbar, count and release units, eight bank partitions
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

# The 3% static drop per rail is shared between the levels: 2.25% here, 0.75% in each bank
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Clocks by mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Router at the west edge
[[timing.port]]
name = "link*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Force pipelines abut the read edges
[[timing.port]]
name = "rd*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scheduler across the die
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 50]

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_records_per_cycle"
min = 5.99

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 4

# Outline at RTL freeze: 627.6 x 330.48 um, from the banks, 6 um channels and the 80 um spine
[[goal]]
figure = "die_area_um2"
max = 207410
