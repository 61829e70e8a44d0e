# Tile routing

source flow/tile/setup.tcl
read_db $build/4_cts.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
set ::clock_tree_built 1
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use

# Global route, then repair on its parasitics
global_route -congestion_report_file $build/reports/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# Keep the global route for restarts
global_connect
write_db $build/5_1_global_route.odb

# Detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
global_connect
write_db $build/5_route.odb

# Reports on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
