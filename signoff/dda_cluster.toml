# Hangzhou-DDA cluster sign-off
include = "signoff/dda_cluster.limits.toml"
design = "design.json"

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

# Hardened tile, from its placed views until it is routed
[[macro]]
name = "dda_tile"
lef = "build/dda_tile/views/dda_tile.lef"
gds = "build/dda_tile/6_final.gds"
lib = { slow = "build/dda_tile/views/dda_tile_slow.lib", fast = "build/dda_tile/views/dda_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 and are stitched into twenty chains after synthesis"
