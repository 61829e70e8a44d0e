# Hangzhou-DDA cluster sign-off
include = ["signoff/dda_cluster.limits.toml", "flow/cluster/bump_sources.toml"]
design = "design.json"
# The top holds eight tiles flat in its layout runs, so every tool gets
# three times its usual time-out
patience = 3

# A trial layout of the cluster is judged with -D cluster_build=FOLDER
[vars]
tile_views = "build/dda_tile/views"
cluster_build = "build/dda_cluster"

[files]
synth = "$cluster_build/synth.v"
odb = "$cluster_build/6_final.odb"
gds = "$cluster_build/6_final.gds"

# A bench of the BIST's outcome with a stuck SRAM cell (+sram_fault, read by
# the SRAM models), which the locked bench cannot give; not counted at a release
[[extra_bench]]
top = "dda_cluster_bist_tb"
files = ["tests/bist/dda_cluster_bist_tb.sv"]
plusargs = ["+sram_fault=0", "+sram_fault=1", "+sram_fault=2", "+sram_fault=3"]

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

# Hardened tile, from the tile flow's views: the timing views with a late
# and an early clock-to-output arc for each output
[[macro]]
name = "dda_tile"
lef = "$tile_views/dda_tile.lef"
gds = "build/dda_tile/6_eco.gds"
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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "four-phase handshake between the APB block and the core registers, each side reading the other's level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "asynchronous core reset, synchronized once at the center"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_regs.u_preset_sync.u_sync.first_stage"]
reason = "asynchronous APB reset, synchronized at the west end"

[[crossing]]
scheme = "reset"
from = ["core_up_link[2]"]
reason = "core_up flag, low while the core is in reset, read by the APB block through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_index"]
to = ["u_apb_regs.creg_write", "u_apb_regs.creg_wdata", "u_apb_regs.creg_index"]
reason = "request payload, held while the request is up and loaded by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.holding"]
to = ["u_apb_regs.apb_rdata"]
reason = "read data held by the core side while the acknowledge is up and loaded by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_tile*.tile_ivl_data[47]", "u_tile*.tile_ivl_data[79]"]
reason = "sign bits of the interval's t_exit and t_enter, which the tile drives low because times are never negative, so its timing view has no arc for them"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "scan data into the tiles' chains: in func mode scan_en is 0, so no tile flop takes SI, and the tester moves scan_in only in shift; the tiles' timing views carry the scan arcs but not the select inside the tile"

# No shift-mode entry for rst_n: in scan shift test_mode bypasses the core
# reset synchronizer and the tester drives the reset from its pin, but on
# the layout of run 3 the crossings check reports that mode shift only
# shifts scan chains and does not search it, so the entry matched nothing
# and failed.

# Unread APB inputs, by the interface's register map
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers sit at word addresses and apb_addr[1:0] is ignored (interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "CONTROL, the only writable register, has two bits; writes to the others have no effect (interface, APB registers)"

# Scan ports in func mode, where their paths are false but the tiles' chain
# inputs still reach the tile pins; the shift-mode budget is the specification's
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
