# Cluster global route, second session: every net of the repaired
# database routed again (flow/cluster/grt.tcl writes it)
#
# In run 5 an incremental route of the nets that the repair and the
# legalizer changed took setup from -20.9 to -88.9 ps and hold from +4.7
# to -15.0 ps (GRT-0115 congestion at the detours); a full second route of
# the same database, in a trial, read -35.2 and +3.7 ps. The route runs in
# a session of its own, with the first route's options, since a router
# that stopped in the repair's incremental pass left its state behind.

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/5_1_repair.odb
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_placement -verbose
set open [unrouted_nets guides]
if {[llength $open]} {
  error "grt: [llength $open] nets have no guides after the repair: [lrange $open 0 9]"
}

# Keep the global route for restarts
global_connect
write_db $build/5_1_grt.odb

# Slew and capacitance once more on this route's parasitics. Where the
# first session's repair fell back to placement estimates, this route read
# 43 pins over the 320 ps slew limit (worst 522 ps at place20294/A) in the
# trial. Repaired nets are routed again incrementally after legalization.
# Should the router stop again, the database written above stands and the
# misses are left to the ECO, which the log says.
estimate_parasitics -global_routing
puts "grt: second route, before its slew repair"
report_check_types -max_slew -max_capacitance -violators
if {[catch {repair_design -slew_margin 25 -cap_margin 10} message]} {
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "grt: slew repair after the second route stopped ($message); the route above is kept unrepaired"
  exit
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_slew.rpt
check_placement -verbose
set open [unrouted_nets guides]
if {[llength $open]} {
  error "grt: [llength $open] nets have no guides after the slew repair: [lrange $open 0 9]"
}
global_connect
write_db $build/5_1_grt.odb

# Timing on global-route parasitics, both corners
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/5_1_hold.txt
