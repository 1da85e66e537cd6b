# Bank partition, placed eight times in the top level
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells of one bank
cells = 44000

# The 3% static drop per rail is shared between the levels: 0.75% here, 2.25% in the top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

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

# Outline at RTL freeze: 149.4 x 118.8 um, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 17749
