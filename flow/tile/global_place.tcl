# Tile global placement

source flow/tile/setup.tcl
read_db $build/2_floorplan.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use

# Port buffers in place of the synthesis buffers
remove_buffers
buffer_ports

# Spread the cells, then place the pins next to their logic
global_placement -skip_io -density 0.65
source flow/tile/pins.tcl

# Place again, driven by timing, with the pins fixed
global_placement -density 0.65 -timing_driven

source flow/tile/scan_stitch.tcl

# Report the unrepaired timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supply pins of the new cells
global_connect

write_db $build/3_1_global_place.odb
