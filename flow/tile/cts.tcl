# Tile clock tree

source flow/tile/setup.tcl
read_db $build/3_place.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use

# Tree of BUFx12 on M5 estimates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair setup, then hold at both corners with margin for flat timing
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_hold.txt

# Supply pins of the new cells
global_connect

write_db $build/4_cts.odb
