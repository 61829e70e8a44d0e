# Hangzhou-DDA cluster sign-off
include = ["signoff/dda_cluster.limits.toml", "flow/cluster/bump_sources.toml"]
design = "design.json"

[vars]
tile_views = "build/dda_tile/views"

[files]
synth = "build/dda_cluster/synth.v"
odb = "build/dda_cluster/6_final.odb"
gds = "build/dda_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dda_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dda_cluster.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Hardened tile, from the tile flow's views
[[macro]]
name = "dda_tile"
lef = "$tile_views/dda_tile.lef"
gds = "build/dda_tile/6_final.gds"
lib = { slow = "$tile_views/dda_tile_slow.lib", typical = "$tile_views/dda_tile_typical.lib", fast = "$tile_views/dda_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 and are stitched into twenty chains after synthesis"

# Power over the window in which every context is stepping
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
