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

# Split the loads of a gate that drives a constant
# repair_design passes over every driver that it sees as constant, so a gate
# that inverts a tie cell keeps its size however many loads it has: in run 3
# an INVx1 drove 39 loads at 379 ps, over the 320 ps slew limit, and a
# larger drive did not fit in place once routed. Such a gate with more than
# 16 loads gets copies, fed from its own input net, and its loads are cut by
# position into groups of at most 16, each near its own copy.
set group_size 16
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]
      || [sta::pin_sim_logic_value [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]] ni {0 1}} {
    continue
  }
  set input ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    }
  }
  set loads {}
  foreach term [$net getITerms] {
    if {$term ne $driver && [$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      lappend loads [list $x $y $term]
    }
  }
  set count [llength $loads]
  set groups [expr {($count + $group_size - 1) / $group_size}]
  if {$input eq "" || $groups < 2} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set per_group [expr {($count + $groups - 1) / $groups}]
  # The group nearest the driver stays on it
  lassign [$inst getLocation] driver_x driver_y
  set nearest 0
  set best ""
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
    if {$best eq "" || abs($cx - $driver_x) < $best} {
      set best [expr {abs($cx - $driver_x)}]
      set nearest $g
    }
  }
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $nearest} {
      continue
    }
    set members [lrange $loads [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    set name "[string map {/ _} [$inst getName]]_split$g"
    set copy [odb::dbInst_create $block [$inst getMaster] const_split_$name]
    set copy_net [odb::dbNet_create $block const_split_net_$name]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member x y term
      $term disconnect
      $term connect $copy_net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    $copy setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $copy setPlacementStatus PLACED
    puts "route: [$inst getName] gives [llength $members] of its $count loads to [$copy getName]"
  }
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

# Reports on extracted parasitics, which the timer reads from the SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
