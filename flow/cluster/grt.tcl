# Cluster global route after the clock tree

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/4_cts.odb

# Global route. Repair on global-route parasitics stalled here in its first
# pass, setup for 30 minutes and hold for 10, so timing is repaired after
# the tree and judged here only.
# Layers by resistance, and the worst tenth of nets by slack first: in the
# trial of the per-unit resets, long nets along the crowded spine went on
# M2 and M3 (a 90 um hop with 350 um of guides, 555 ps) and the worst
# setup fell from -22 ps at placement to -409 ps here.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/5_1_congestion.rpt

# Keep the global route for restarts
global_connect
write_db $build/5_1_grt.odb

# Timing on global-route parasitics, both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/5_1_hold.txt
