# Cluster closing ECO on the routed database, after the sizing stage
#
# Run 13's sign-off of the sizing stage's layout missed in two places that
# the repairs before it could not reach. Hold at FF read -10.0 ps from
# upd_valid to u_update_writer.ready_q, whose clock arrives through two
# port balance buffers, and the hold repair of every stage inserted no
# buffer there. Slew read 366 ps at place20907/A against 320 ps, at the
# end of 130 um of wire from a BUFx24 (wire31770), left by the second
# global route's slew repair, which stopped in the router (GRT-0183), and
# beyond the sizing stage's reach. This stage puts a buffer halfway along
# each such wire, and a hold cell in front of each endpoint short of hold,
# then routes again only the nets that changed and their neighbours.

source [file join [file dirname [info script]] common.tcl]
set eco_in 5_5_eco
set eco_out 5_6_eco
load_routed_stage $build/$eco_in.odb
set block [ord::get_db_block]
set spef $build/$eco_in.spef

# Routed parasitics over placement estimates, which stay only on the nets
# that this stage makes
proc read_routed_parasitics {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_routed_parasitics $spef
read_constraints_again {
  read_routed_parasitics $spef
}
puts "eco close: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# Pins over the slew limit at SS
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A pin's place in um, from the instance's odb pin
proc pin_xy {pin} {
  # The database escapes the brackets of names that are not buses (sta_name)
  set name [get_full_name [$pin instance]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco close: no cell [get_full_name [$pin instance]] in the database"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "eco close: [get_full_name $pin] has no shape"
  }
  return [list [um $x] [um $y]]
}

# Split each long wire with one load that is over the limit: a BUFx12f
# halfway between its driver and its load. Any other slew miss stops the
# stage, since the sizing stage already tried a larger driver. Pins within
# the sizing stage's 10% are left as they are (303 ps at most in run 13).
set split 0
foreach name [slew_violators 320.0] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    error "eco close: slew miss at $name, which is not a cell input"
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    error "eco close: slew miss at $name on [get_full_name $net], with [llength $drivers] drivers and [llength $loads] loads"
  }
  lassign [pin_xy $drivers] dx dy
  lassign [pin_xy $pin] lx ly
  set x [expr {($dx + $lx) / 2.0}]
  set y [expr {($dy + $ly) / 2.0}]
  set length [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$length < 40.0} {
    error "eco close: slew miss at $name on a wire of [format %.1f $length] um"
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts [format "eco close: %s, %.1f um from its driver %s, split at (%.1f, %.1f) by eco_slew_%d" \
    $name $length [get_full_name [$drivers instance]] $x $y $split]
  incr split
}
puts "eco close: $split wires split for slew"
read_routed_parasitics $spef

# Hold cells on the paths of each endpoint short of hold. A hold cell
# stands at a cell input of the endpoint's fastest path, first at the
# endpoint itself and then further back, so that a path whose endpoint
# also ends a long path takes its delay on its own branch: in run 13 one
# HB1xp67 in front of u_update_writer.ready_q cost its setup from
# upd_data[92] 31 ps at SS and gave hold 12 ps at FF, while upd_valid
# reaches it through its own AOI21 input. At each place the largest
# HBnxp67 up to the one that meets HOLD_TARGET is taken while setup through
# the cell keeps SETUP_MARGIN, and a place whose setup could not pay for
# the smallest (SETUP_MARGIN plus 40 ps), or whose net does not suit the
# round (below), is passed over. A setup or hold miss once routed stops
# the stage.
set hold_target 8.0
set setup_margin 15.0
set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $hold_target] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    error "eco close: hold miss at the port [get_full_name $pin]"
  }
  # Cell inputs on the data path, from the endpoint back. The path's pins
  # run from the endpoint to the start (a register's output or a port) and
  # on through the launching clock's tree, which stays untouched.
  set places {}
  set start [get_full_name [get_property $path_end startpoint]]
  set found 0
  foreach path_pin [[$path_end path] pins] {
    if {[get_full_name $path_pin] eq $start} {
      set found 1
      break
    }
    if {![$path_pin is_top_level_port] && [get_property $path_pin direction] eq "input"} {
      lappend places $path_pin
    }
  }
  if {!$found} {
    error "eco close: the path to [get_full_name $pin] does not hold its start $start"
  }
  dict set ends [get_full_name $pin] [list $pin $places]
}
# A net whose pins change loses its parasitics and reads as a wire of no
# length, and reading them again over estimates stops the timer
# (EST-0104). The first round therefore puts hold cells only on nets of
# one load, where no other endpoint's reading changes, and not on an input
# port's net, whose lost wire and driver read far too fast: in a trial a
# cell on upd_valid's net read 32.7 ps of setup through it and routed to
# -5.1 ps. Endpoints still under the target then take cells on nets of
# several loads, last and with 40 ps more setup in hand, since the other
# loads of such a net read faster from then on: in another trial a cell on
# u_ready_mask's input from upd_valid, a net of seven loads, made
# u_update_writer.state[1] read a hold miss it did not have, and the HB4xp67
# that it took routed to -48 ps of setup.
proc place_hold_cells {end pin places shared extra} {
  global hold_target setup_margin ladder held
  foreach place $places {
    if {[get_property $pin slack_min] >= $hold_target} {
      break
    }
    set net [get_nets -of_objects $place]
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set from_port [llength [get_ports -quiet -of_objects $net]]
    if {$from_port || ($loads == 1) == $shared
        || [get_property $place slack_max] < $setup_margin + $extra + 40.0} {
      continue
    }
    lassign [pin_xy $place] x y
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $place] -location [list $x $y] \
      -buffer_name eco_hold_$held -net_name eco_hold_net_$held
    # insert_buffer adds a number to the name, so the cell is found as the
    # place's new driver
    set cell [[lindex [get_pins -of_objects [get_nets -of_objects $place] -filter "direction==output"] 0] instance]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set chosen [lindex $ladder 0]
    foreach master $ladder {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      if {[get_property $output slack_max] < $setup_margin + $extra} {
        break
      }
      set chosen $master
      if {[get_property $pin slack_min] >= $hold_target} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    puts [format "eco close: %s at %s: %s (%s), hold now %.1f ps, setup through it %.1f ps" \
      $end [get_full_name $place] [get_full_name $cell] $chosen [get_property $pin slack_min] [get_property $output slack_max]]
    incr held
  }
}
set held 0
set hold_before {}
foreach end [lsort [dict keys $ends]] {
  lassign [dict get $ends $end] pin places
  dict set hold_before $end [list [get_property $pin slack_min] [get_property $pin slack_max]]
  place_hold_cells $end $pin $places 0 0.0
}
foreach end [lsort [dict keys $ends]] {
  lassign [dict get $ends $end] pin places
  place_hold_cells $end $pin $places 1 40.0
}
# These readings are the timer's before routing, wrong on the nets that
# lost their parasitics; the stage is judged on the new extraction below.
foreach end [lsort [dict keys $ends]] {
  lassign [dict get $ends $end] pin places
  lassign [dict get $hold_before $end] hold setup
  puts [format "eco close: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps, before routing" \
    $end $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
}
puts "eco close: $held hold cells"
puts "eco close: repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Only new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and the signal nets beside the new cells, are
# routed again; clock nets are kept (see eco.tcl)
set after [net_pins]
source [file join [file dirname [info script]] .. eco_route.tcl]
set changed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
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
  if {$changed} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco close: [llength $changed_cells] cells added, $rerouted nets to route again, $clock_kept neighbouring clock nets kept"
global_connect
global_route -end_incremental
if {$rerouted > 0} {
  eco_detailed_route $block $build/reports/${eco_out}_drc.rpt $build/${eco_out}_extra_nets.txt
}
set open [unrouted_nets wires]
if {[llength $open]} {
  error "eco close: [llength $open] nets have no wires: [lrange $open 0 9]"
}

# Save before extraction, which drops the router's patches
global_connect
write_db $build/$eco_out.odb

# Timing on the new extraction, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
read_spef -corner slow $build/$eco_out.spef
read_spef -corner fast $build/$eco_out.spef
puts "eco close: after"
balance_port_registers 1000.0 28.0 clock_port_check 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Stop where the routed stage misses setup or hold
foreach {type name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $type]
  if {$worst < 0.0} {
    error [format "eco close: %s misses by %.1f ps once routed" $name [expr {-$worst * 1e12}]]
  }
}
