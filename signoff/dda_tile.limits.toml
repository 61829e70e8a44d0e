# Hangzhou-DDA tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
workload = "test=peak"

# Outline at RTL freeze: the tile's cells at 58% starting utilization, 2:1
# (148.98 x 75.57 um)
[[goal]]
figure = "die_area_um2"
max = 11300
