# Cluster sizing ECO on the routed database, after the third ECO pass
#
# Slew and setup misses are repaired by sizing cells only.
# The third pass repairs slew on the routed database after the incremental
# route has started. Up to run 6 the timer read every net that it made as
# a wire of no length, and a BUFx2 on a long bus wire took a path from
# +10.3 to -18.0 ps at SS once routed. The pass now estimates its new nets
# from the placement (on run 6's input: +12.1 ps once routed), but it left
# the same four pins over the slew limit (net21378, 370 ps). This stage
# repairs slew and setup on the extracted wires by sizing cells only, so
# that it makes no net whose wire the timer cannot read, then hold with
# 10 ps of setup in hand, and routes again only the nets whose pins
# changed and their neighbours.

source [file join [file dirname [info script]] common.tcl]
set eco_in 5_4_eco
set eco_out 5_5_eco
load_routed_stage $build/$eco_in.odb
set block [ord::get_db_block]
read_spef -corner slow $build/$eco_in.spef
read_spef -corner fast $build/$eco_in.spef
read_constraints_again {
  read_spef -corner slow $build/$eco_in.spef
  read_spef -corner fast $build/$eco_in.spef
}
puts "eco size: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Pins of every signal and clock net, and each cell's master and place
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

# The incremental route follows the edits from here, and the legalizer is
# set up by one detailed placement with every cell locked
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Slew by sizing only. Run 6's sign-off of the third pass read four pins
# over the 320 ps limit at SS (370 ps), all loads of one net: net21378,
# a BUFx5 at x = 466 um driving four AO21 gates from x = 397 to 538 um on
# 64 fF of routed wire, a net that the pass routed again beside its new
# cells. The driver of each net with a load over 290 ps at SS (10% in hand)
# takes the next larger drive of its own kind and threshold, for up to four
# rounds; the wires stay as they are.
proc cell_drive {name} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast suffix]} {
    return ""
  }
  return [list $family $drive $fast $suffix]
}
proc larger_cell {name} {
  global dont_use
  set parts [cell_drive $name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts family drive fast suffix
  set best ""
  set best_key 1e9
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set other [get_name $cell]
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $other]} {
        set skip 1
      }
    }
    set other_parts [cell_drive $other]
    if {$skip || $other_parts eq "" || [lindex $other_parts 0] ne $family} {
      continue
    }
    set key [expr {[lindex $other_parts 1] + ([lindex $other_parts 2] eq "f" ? 0.5 : 0.0)}]
    set own [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
    if {$key > $own && $key < $best_key} {
      set best $other
      set best_key $key
    }
  }
  return $best
}
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set sized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach name [slew_violators 290.0] {
    # Brackets in a reported name are the name's own, not a pattern
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [$driver instance]] [$driver instance]
      }
      continue
    }
    # An output port's own slew: its driver is sized. In run 11 the port
    # buffer of scan_out[1] (BUFx2) sat 118 um from its pin, at 387 ps.
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      error "eco size: slew miss at $name, which is neither a pin nor an output port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [get_cells [string map {[ \\[ ] \\]} [sta_name [[$iterm getInst] getName]]]]
        dict set drivers [get_full_name $inst] $inst
      }
    }
  }
  set changed 0
  dict for {name inst} $drivers {
    set master [get_name [get_property $inst liberty_cell]]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      puts "eco size: $name ($master) has no larger drive"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$larger] 0]
    puts "eco size: $name $master to $larger for slew"
    incr changed
  }
  incr sized $changed
  if {$changed == 0} {
    break
  }
}
# Back to the library's own limit
set_max_transition 320.0 [current_design]
puts "eco size: $sized cells sized for slew"
report_check_types -max_slew -violators

# Setup by sizing only, with 20 ps in hand for the changed pins' wires,
# then hold (buffers on short hops) with 10 ps of setup in hand. In run 10
# the first pass repaired setup to +10.9 ps with 10 in hand and its routed
# wires took it to +6.4 ps, below release 1.1's +12.2 ps at SS.
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap

# Hold cells on paths short of setup made smaller where hold allows, one
# size at a time, each kept only while hold through it keeps HOLD_MARGIN.
# Paths that start at an input port are held to SETUP_MARGIN plus
# INPUT_EXTRA. Until run 13 the test read the path's first pin, which is
# its endpoint, so every path was held to SETUP_MARGIN (run 11); it now
# reads the path's startpoint. The paths are read before any cell
# changes, since a change voids them.
proc shrink_hold_cells {setup_margin input_extra hold_margin} {
  set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max [expr {$setup_margin + $input_extra}]] {
    set pins [[$path_end path] pins]
    set start [get_property $path_end startpoint]
    set margin [expr {[$start is_top_level_port] ? $setup_margin + $input_extra : $setup_margin}]
    if {[$path_end slack] * 1e12 >= $margin} {
      continue
    }
    set cells {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {[regexp {^HB[1-4]xp67_} [get_name [get_property $inst liberty_cell]]]} {
        lappend cells [get_full_name $inst]
      }
    }
    if {[llength $cells]} {
      lappend work [list [get_full_name [$path_end pin]] $margin [lsort -unique $cells]]
    }
  }
  set shrunk 0
  set tried {}
  foreach entry $work {
    lassign $entry end margin cells
    set endpoint [get_pins [string map {[ \\[ ] \\]} $end]]
    foreach name $cells {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [get_cells [string map {[ \\[ ] \\]} $name]]
      set output [get_pins -of_objects $inst -filter "direction==output"]
      regexp {^(HB[1-4]xp67)(_ASAP7_75t_[A-Z]+)$} [get_name [get_property $inst liberty_cell]] -> size vt
      for {set k [expr {[lsearch $ladder $size] + 1}]} {$k < [llength $ladder]} {incr k} {
        if {[get_property $endpoint slack_max] >= $margin} {
          break
        }
        set from [get_name [get_property $inst liberty_cell]]
        set to [lindex $ladder $k]$vt
        replace_cell $inst [lindex [get_lib_cells */$to] 0]
        set hold [get_property $output slack_min]
        if {$hold < $hold_margin} {
          replace_cell $inst [lindex [get_lib_cells */$from] 0]
          break
        }
        puts [format "eco size: %s %s to %s, setup at %s %.1f ps, hold through it %.1f ps" \
          $name $from $to $end [get_property $endpoint slack_max] $hold]
        incr shrunk
      }
    }
  }
  return $shrunk
}

# The port budgets refer to a register at the mean clock arrival. Until
# run 13 the flow took at_mean_arrival's, picked over both of this
# session's corners, where the sign-off picks over each corner alone; the
# flow's constraints now take the register nearest the SS mean
# (flow_budget_reference in the cluster's constraints), so the lag below
# should read near zero, and the step keeps measuring it. A register below
# the SS mean makes every path from an input look that much shorter here:
# in run 11 the flow's register sat 13.5 ps below it, and this stage's
# hold repair, with 10 ps of setup in hand in this session's view, put a
# second HB4xp67 on upd_valid to u_update_writer.state[3], which then read
# +12.5 ps here and -2.8 ps at sign-off. Returns the lag at CORNER in ps.
proc reference_lag {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set keys [array names ::clock_arrival::chosen $name,*]
  if {[llength $keys] != 1} {
    error "eco size: $clock has [llength $keys] reference registers, not one"
  }
  set pin $::clock_arrival::chosen([lindex $keys 0])
  if {![dict exists $pins $pin $corner]} {
    error "eco size: reference register [get_full_name $pin] has no $corner arrival"
  }
  return [expr {([dict get $means $corner] - [dict get $pins $pin $corner]) * 1e12}]
}
set lag [reference_lag clk slow]
puts [format "eco size: reference register %.1f ps below the mean at SS" $lag]
source [file join [file dirname [info script]] .. scan_restitch.tcl]
scan_hold_repair 10 12 -max_buffer_percent 5 -setup_margin 10
# Hold cells made smaller after the hold repair, which keeps setup in hand
# only in this session's view
puts "eco size: [shrink_hold_cells 20.0 [expr {max(0.0, $lag)}] 10.0] hold cells made smaller"
puts "eco size: repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# Nets whose pins changed or moved, and the signal nets beside changed
# cells, are routed again; a clock net only if its own pins changed or
# moved (see eco.tcl)
set after [net_pins]
source [file join [file dirname [info script]] .. eco_route.tcl]
set moved {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$location ne [$inst getLocation]} {
    dict set moved $name 1
  }
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
set neighbour_nets {}
foreach name [concat [eco_neighbour_nets $block $changed_cells 1.0] [eco_extra_nets $build/${eco_out}_extra_nets.txt]] {
  dict set neighbour_nets $name 1
}
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}
set rerouted 0
set clock_kept 0
dict for {name pins} $after {
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
  if {!$changed && [dict exists $neighbour_nets $name]} {
    if {[clock_net [$block findNet $name]]} {
      incr clock_kept
    } else {
      set changed 1
    }
  }
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco size: [llength $changed_cells] cells changed, $rerouted nets to route again, $clock_kept neighbouring clock nets kept"
global_connect
global_route -end_incremental
if {$rerouted > 0} {
  eco_detailed_route $block $build/reports/${eco_out}_drc.rpt $build/${eco_out}_extra_nets.txt
}
set open [unrouted_nets wires]
if {[llength $open]} {
  error "eco size: [llength $open] nets have no wires: [lrange $open 0 9]"
}

# Save before extraction, which drops the router's patches
global_connect
write_db $build/$eco_out.odb

# Timing on the new extraction, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
read_spef -corner slow $build/$eco_out.spef
read_spef -corner fast $build/$eco_out.spef
puts "eco size: after"
balance_port_registers 1000.0 28.0 clock_port_check 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
