# Hangzhou-DDA tile sign-off
include = "signoff/dda_tile.limits.toml"
design = "designs/dda_tile.json"

[files]
synth = "build/dda_tile/synth.v"
odb = "build/dda_tile/6_eco.odb"
gds = "build/dda_tile/6_eco.gds"

# The ECO on the routed tile sizes constant drivers and swaps thresholds on
# setup paths under 15 ps and hold paths under 5 ps
[frozen]
start = "build/dda_tile/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/constraints/dda_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dda_tile.sdc"]

# Port budgets, half a cycle each side of the tile's edge
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst", "disp_*", "ret_*", "tile_ivl_*", "queue_credit", "req_*", "tile_step"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros of the cluster bench, which tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 and are stitched into two chains after synthesis"

# Power over the window in which every context is stepping
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Ports that the netlist ties or leaves unread
[[allow]]
what = "constant_output"
names = ["tile_ivl_data[47]", "tile_ivl_data[79]"]
reason = "the sign bits of t_exit and t_enter, which are never negative"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile holds no synchronizer or reset bypass, so test mode changes nothing inside it"
