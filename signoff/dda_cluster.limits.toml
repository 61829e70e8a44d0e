# Hangzhou-DDA cluster: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["ray_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ivl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["upd_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
workload = "test=peak"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

# Exit criterion: the sustained run shows at least 5 steps per cycle, measured
# at the contexts built
[[goal]]
figure = "sustained_steps_per_cycle"
value = "bench_sustained_steps_per_cycle"
min = 5.0

# Outline at RTL freeze: two rows of 2:1 tiles at 58% starting utilization,
# the spine and 12 um channels, held at 5:1 (936.9 x 187.4 um)
[[goal]]
figure = "die_area_um2"
max = 175600
