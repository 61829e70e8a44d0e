# Cluster global route after the clock tree: first route and repair

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/4_cts.odb

# Global route. Repair of setup on global-route parasitics stalled here in
# its first pass (30 minutes), so setup is repaired after the tree and in
# the ECO; slew and hold are repaired here.
# Layers by resistance, and the worst tenth of nets by slack first: in the
# trial of the per-unit resets, long nets along the crowded spine went on
# M2 and M3 (a 90 um hop with 350 um of guides, 555 ps) and the worst
# setup fell from -22 ps at placement to -409 ps here.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/5_1_congestion.rpt

# Slew, capacitance and hold on global-route parasitics. In run 4 the tree
# stage's repair, on placement estimates with 20% in hand, left 27 pins
# over the 320 ps slew limit once routed (worst 420 ps at place20531/A),
# and hold fell from +5.0 ps after the tree to -8.0 ps here and -31.8 ps
# once routed, so that the ECO had 343 hold endpoints to repair on the
# routed database. Slew gets a quarter in hand, as in the tile, for the
# detailed route's detours; hold gets 20 ps on functional paths and 12 on
# scan hops, as at the tree stage. Setup is not repaired here (its repair
# on these parasitics ran for 30 minutes in the first pass of this stage);
# each hold buffer keeps 20 ps of setup in hand for the routed wires.
estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}
puts "grt: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# The router's incremental maze pass can stop repair_design with GRT-0183
# (heap underflow) on a net that the first route placed: in a trial on the
# two-arc views it stopped on a 200 um net across the SRAM columns, with
# or without the critical-net ordering. Without the resistance-aware layer
# assignment it passed, but the first route then read -241.7 ps of setup
# against -32.6 ps. The repair therefore goes on with
# placement estimates, whose updates need no router, and the full second
# route (flow/cluster/grt_route.tcl) takes every net up again. Hold repair
# falls back the same way.
if {[catch {repair_design -slew_margin 25 -cap_margin 10} message]} {
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "grt: repair_design stopped ($message); slew and hold are repaired on placement estimates"
  estimate_parasitics -placement
  repair_design -slew_margin 25 -cap_margin 10
}
source [file join [file dirname [info script]] .. scan_restitch.tcl]
if {[catch {scan_hold_repair 20 12 -max_buffer_percent 10 -setup_margin 20} message]} {
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "grt: hold repair stopped ($message); it goes on with placement estimates"
  estimate_parasitics -placement
  scan_hold_repair 20 12 -max_buffer_percent 10 -setup_margin 20
}
# Legalize the new cells and keep the repaired database. Every net is
# routed again in a session of its own (flow/cluster/grt_route.tcl): in a
# trial on the two-arc views, the router's incremental pass stopped above
# with GRT-0183, and a full route of the repaired database in the same
# session then stopped in its 3D maze pass (GRT-0187, extra iteration 12;
# with a 30% layer adjustment, GRT-0171). The same database routed in a
# new session passed (runs/run10.rst).
detailed_placement
check_placement -verbose
write_db $build/5_1_repair.odb
