# Tile placement repair and legalization

source flow/tile/setup.tcl
read_db $build/3_1_global_place.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 1 -digits 1

# Supply pins of the new cells
global_connect

write_db $build/3_place.odb
