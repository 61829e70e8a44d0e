# Tile floorplan

source flow/tile/setup.tcl

# Netlist with scan flops
read_verilog $::env(TILE_NETLIST)
link_design dda_tile
source flow/tile/scan_swap.tcl
read_sdc $sdc_file

# Outline held at the RTL freeze
# It came from 58% of the frozen RTL's cell area at 2:1, and the cluster's
# floorplan is laid out around it, so a later netlist keeps it.
initialize_floorplan -die_area {0 0 149.002 75.581} -core_area {1.08 1.08 147.922 74.501} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
tile_routing_layers

# Tie cells, one per load
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/tile/pdn.tcl
source flow/tile/pins.tcl

# Report the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "floorplan: die [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um, core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um"
report_design_area

write_db $build/2_floorplan.odb
