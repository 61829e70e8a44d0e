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

# Buffer every output port that a flop or gate drives directly
# Scan stitching joins each scan_out port to its chain's last flop after the
# port buffers are made, and that flop can also feed logic.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "route: buffered [$bterm getName] after [[$driver getMaster] getName]"
}

detailed_placement
global_connect

# Global route, then repair on its parasitics
# The detailed route raised the slew of long nets by up to a fifth over the
# global route's estimate (390 ps against the 320 ps limit), so slew is
# repaired here with a quarter in hand.
global_route -congestion_report_file $build/reports/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 0
tile_hold_repair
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

# Reports on extracted parasitics, which the timer reads from the SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
