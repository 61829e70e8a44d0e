# Cluster detailed route

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/5_1_grt.odb

# Detailed route on the layers set above
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
global_connect
write_db $build/5_route.odb

# Timing on extracted parasitics, both corners from the kit's one rule set
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
