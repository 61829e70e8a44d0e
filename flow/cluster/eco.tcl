# Cluster timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/5_route.odb
set block [ord::get_db_block]

# Parasitics of the routed wires, as the route stage extracted them
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Pins of every signal and clock net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Port registers within 35 ps of the mean clock arrival on the routed
# wires, against the 50 ps that the port budgets allow: in sign-off run 2
# the gated port registers drifted from 20 ps early after the tree to 60 ps
# early once routed, as the free tree's long wires slowed
puts "eco: [balance_port_registers 35.0 14.0 clock_port_eco 0] port clock edits"

# Clock pins over the kit's clock slew on the routed wires, with 10 ps in
# hand against the slow corner
puts "eco: [repair_clock_pin_slew 50.0 clock_slew_eco] clock buffers"

# Hold repair on the routed parasitics, with 10 ps in hand for the typical
# corner, which lies between the two repaired here, and for the detours of
# the new wires; setup is guarded by the repair's own check.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of each net whose pins changed or moved are routed again
set after [net_pins]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name pins} $after {
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $moved] moved, $rerouted nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
global_connect
write_db $build/5_2_eco.odb

# Timing on the new extraction, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef -corner slow $build/5_2_eco.spef
read_spef -corner fast $build/5_2_eco.spef
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
