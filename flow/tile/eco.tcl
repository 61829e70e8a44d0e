# Tile slew ECO

source flow/tile/setup.tcl
read_db $build/6_final.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
set ::clock_tree_built 1
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics of the routed wires
# The route stage's extraction is read, since extract_parasitics would drop
# the router's patches from the database that this stage writes.
read_spef $build/5_route.spef
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_eco_before.txt
puts "eco: [regexp -all {VIOLATED} [read [open $build/reports/6_eco_before.txt]]] slew or capacitance violations before"

# Drivers whose output the timer holds constant
# repair_design passes over every driver that it sees as constant, tie
# cells and gates behind them alike, so a gate that inverts a tie cell
# keeps its size however many loads it has.
set constant_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constant_drivers $iterm
    }
  }
}
puts "eco: [llength $constant_drivers] gates drive a constant"

# Worst slew at a pin, in ps
proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [expr {max($slew, [get_property $pin $property])}]
  }
  return $slew
}

# Worst slew over a driver and its loads
proc net_slew {iterm} {
  set slew 0.0
  foreach term [[$iterm getNet] getITerms] {
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    set slew [expr {max($slew, [pin_slew $pin])}]
  }
  return $slew
}

# Signal pin shapes of a cell, by pin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# Size up each constant driver over the target
# Only a larger drive whose pins have exactly the shapes of the placed one
# is taken, and only where it fits without moving, so the routed wires still
# land on its pins and no net is routed again. The wires stay as extracted,
# so the slew found here is sign-off's.
set slew_target 240.0
remove_fillers
set resized {}
foreach iterm $constant_drivers {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set slew [net_slew $iterm]
  if {$slew <= $slew_target} {
    continue
  }
  if {![regexp {^([A-Z0-9]+)x(\d+)_(ASAP7_75t_\w+)$} $name -> family drive flavor]} {
    puts "eco: [$inst getName] ($name) has [format %.1f $slew] ps and no sized twin"
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set done 0
  for {set size [expr {$drive + 1}]} {$size <= 6 && !$done} {incr size} {
    set candidate [[ord::get_db] findMaster ${family}x${size}_$flavor]
    if {$candidate eq "NULL" || [pin_shapes $candidate] ne [pin_shapes $master]} {
      continue
    }
    $inst swapMaster $candidate

    # Legalize the new cell alone, and keep it only where it stands
    set locked {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    if {[$inst getLocation] ne $location} {
      puts "eco: [$inst getName] as [$candidate getName] would move, kept as $name"
      # Orientation first, since the location is the placed box's corner:
      # the legalizer can flip the cell into another row, and a cell put
      # back without its orientation shorts its rails
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation {*}$location
      continue
    }
    set new_slew [net_slew $iterm]
    puts [format "eco: %s %s to %s in place, %.1f ps to %.1f ps" [$inst getName] $name [$candidate getName] $slew $new_slew]
    lappend resized $inst
    set done [expr {$new_slew <= $slew_target}]
  }
}
puts "eco: [llength $resized] cells resized"
check_placement -verbose

# Setup by threshold swaps alone, which keep every cell's footprint, so the
# routed wires stay as they are. In run 3 one register-to-register path in
# the ray setup missed setup at sign-off by 0.9 ps after routing. Each round
# takes every path under 15 ps and moves each gate on its data path one
# threshold faster (R to L, L to SL); flops and the clock tree keep theirs.
# The tile signed off with 13.0 ps in run 7, and the route stage repairs
# setup to 0 ps only. repair_timing's own threshold swap crashed here (in
# the global router's callback of swapMaster, with no global route loaded).
# The session's time unit is the picosecond, as in every slack limit here.
set faster {_R _L _L _SL}
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max 15]
  if {[llength $ends] == 0} {
    break
  }
  set round_swaps 0
  set seen {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t)(_R|_L)$} $name -> base flavor]} {
        continue
      }
      set candidate [[ord::get_db] findMaster $base[dict get $faster $flavor]]
      if {$candidate eq "NULL" || [pin_shapes $candidate] ne [pin_shapes $master]
          || [$candidate getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $candidate
      puts "eco: [$inst getName] $name to [$candidate getName]"
      incr round_swaps
    }
  }
  puts [format "eco: setup round %d, %d paths under 15 ps, %d threshold swaps" $round [llength $ends] $round_swaps]
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swapped threshold swaps for setup"

# Time afresh after swaps
# After the swaps the timer's incremental update read setup at -834.3 ps in
# a trial, where a new session on the written database read +21.5 ps.
sta::delays_invalid

# Hold by threshold swaps on the driving cell
# The route stage repairs scan hops to 5 ps of hold on global-route
# parasitics, and in run 4 one hop read -0.3 ps at FF once routed. The
# cell that drives each endpoint under 5 ps moves one threshold slower
# (SL to L, L to R) where its own setup slack keeps 15 ps.
set slower {_SL _L _L _R}
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -slack_max 5]
  if {[llength $ends] == 0} {
    break
  }
  # The path objects lapse once a slack is read, so the drivers are named
  # first; a path's pins run from its endpoint back to its clock
  set drivers {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    if {[llength $pins] >= 2} {
      dict set drivers [get_full_name [lindex $pins 1]] 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $name -> base flavor]} {
      continue
    }
    set candidate [[ord::get_db] findMaster $base[dict get $slower $flavor]]
    if {$candidate eq "NULL" || [pin_shapes $candidate] ne [pin_shapes $master]
        || [$candidate getWidth] != [$master getWidth]} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack < 15.0} {
      continue
    }
    $inst swapMaster $candidate
    puts [format "eco: %s %s to %s for hold, setup slack %.1f ps" [$inst getName] $name [$candidate getName] $setup_slack]
    incr round_swaps
  }
  puts [format "eco: hold round %d, %d paths under 5 ps, %d threshold swaps" $round [llength $ends] $round_swaps]
  incr hold_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $hold_swaps threshold swaps for hold"
sta::delays_invalid

# Fill the empty sites with the platform's fill and decap cells
set fill_cells {}
foreach vt $vts {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, DEF and netlist
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog $build/6_eco.v

# Reports with the new sizes on the same wires
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_eco_after.txt
puts "eco: [regexp -all {VIOLATED} [read [open $build/reports/6_eco_after.txt]]] slew or capacitance violations after"
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      puts [format "eco: %s now %s, worst slew %.1f ps" [$inst getName] [[$inst getMaster] getName] [net_slew $iterm]]
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stream the GDS from the DEF and the kit's cell layouts
# The technology file names the LEFs by absolute path, so the DEF can be
# read from the build folder without losing its vias.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=dda_tile -rd in_def=$build/6_eco.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/6_eco.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
