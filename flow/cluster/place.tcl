# Cluster placement

source [file join [file dirname [info script]] common.tcl]
load_stage $build/2_3_pdn.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
buffer_ports -inputs -outputs

# Global placement around the fixed tiles and SRAMs. The placer's
# routability mode spreads each net's demand over its bounding box, which
# here mostly lies over tiles that the top cannot route across, so it is
# left off and congestion is judged by the global route instead.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# The top's four scan chains, stitched by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Slew, capacitance and long wires
estimate_parasitics -placement
repair_design

# Legal rows
detailed_placement
check_placement -verbose
write_db $build/3_place.odb

# Cell area over the rows outside the tiles and SRAMs
set block [ord::get_db_block]
set cell_area 0
set cells 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
puts [format "placed cells %d, cell area %.0f um2, %.1f%% of the %.0f um2 outside the macros" \
  $cells $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]

# Timing at the slow corner, wires estimated from placement
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
