# Tile clock tree

source flow/tile/setup.tcl
read_db $build/3_place.odb
# Flow mode: func timing with the scan controls free
set ::mode flow
read_sdc $sdc_file
tile_wire_rc
tile_routing_layers
set_dont_use $dont_use

# Tree of BUFx12 on M5 estimates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets

# Spread stacked clock buffers
# The tree builder puts sibling buffers at one point, so two or three
# BUFx12 drew from one rail segment between M5 straps; in run 3 such a
# stack (clkbuf_4_8_0 and clkbuf_4_9_0 with a leaf at 111.2, 38.1 um)
# was the tile's worst VDD drop. A buffer within a strap pitch and four
# rows of another moves half a strap pitch away in y.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strap_pitch 5.4
set row_height 0.27
set kept {}
set spread 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  foreach step {0 1 -1 2 -2} {
    set try_y [expr {$y + $step * $strap_pitch / 2}]
    if {$try_y < [ord::dbu_to_microns [$core yMin]] || $try_y > [ord::dbu_to_microns [$core yMax]] - 2 * $row_height} {
      continue
    }
    set clear 1
    foreach other $kept {
      if {abs([lindex $other 0] - $x) < $strap_pitch / 2 && abs([lindex $other 1] - $try_y) < 4 * $row_height} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    set try_y $y
  }
  if {$try_y != $y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $try_y]
    incr spread
  }
  lappend kept [list $x $try_y]
}
puts "cts: spread $spread clock buffers"

# Balance early gated branches
# The tree builder hangs the clock gates on a tree of their own and balances
# it against the free registers only as a whole, so a gate with a short
# branch clocks its registers 20 to 30 ps before the mean at SS, and the
# port budgets count from that mean. Each gate whose registers arrive, on
# average, more than a buffer's delay early gets a buffer ahead of its clock
# pin, for up to three rounds.
set balance_cell BUFx4_ASAP7_75t_L
set balance_early 12e-12

# Clock gate above a register, through the tree's buffers; empty for the free clock
proc clock_gate_of {inst} {
  while {1} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
}

# Clock pin of each gate, by its database instance
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set gate_pins [sta::sta_to_db_inst $cell] $pin
    }
  }
}

set balance_count 0
for {set round 0} {$round < 3} {incr round} {
  # Mean arrival over all registers, and each gate's registers, at SS
  set sinks [dict get [::clock_arrival::latencies] clk]
  set total 0.0
  set branches {}
  dict for {pin corners} $sinks {
    set latency [dict get $corners slow]
    set total [expr {$total + $latency}]
    set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
    if {$gate ne ""} {
      dict lappend branches $gate $latency
    }
  }
  set mean [expr {$total / [dict size $sinks]}]

  # Delay each early branch by one buffer
  set added 0
  dict for {gate latencies} $branches {
    set branch 0.0
    foreach latency $latencies {
      set branch [expr {$branch + $latency / [llength $latencies]}]
    }
    if {$branch > $mean - $balance_early} {
      continue
    }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $balance_cell -load_pins [list [dict get $gate_pins $gate]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
    incr balance_count
    incr added
  }
  puts [format "clock balance: round %d, mean %.1f ps, %d branches delayed" $round [expr {$mean * 1e12}] $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Stitch the chains again by clock leaf, one clock gate at a time
# A scan hop between two gates' branches, or between a gate's branch and the
# free tree, sees the skew between them and the derates of both branches
# below their common buffer. In run 7's tree stage 346 of the 631 hops that
# crossed branches took a hold buffer, and 1 of the 179 between two leaves
# of one branch. Each chain therefore takes its registers behind one gate in
# a single run, leaf by leaf; the runs and the free leaves follow the leaf
# loop's order.
source flow/scan_restitch.tcl
proc gate_runs {ordered} {
  set members [dict create]
  foreach inst $ordered {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      dict lappend members "leaf [[[$inst findITerm CLK] getNet] getName]" $inst
    } else {
      dict lappend members "gate [$gate getName]" $inst
    }
  }
  set units {}
  dict for {key flops} $members {
    set sx 0.0
    set sy 0.0
    set placed {}
    foreach inst $flops {
      lassign [scan_restitch::place_of $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend placed [list $inst $x $y]
    }
    lappend units [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}] $placed]
  }

  # Order the units as a loop from the first register, which is next to the port
  lassign [scan_restitch::place_of [lindex $ordered 0]] x y
  set looped [scan_restitch::loop $units $x $y]

  # Walk each unit leaf by leaf, nearest leaf first
  set unit_of [dict create]
  dict for {key flops} $members {
    foreach inst $flops {
      dict set unit_of $inst $key
    }
  }
  set result {}
  set crossings 0
  set index 0
  while {$index < [llength $looped]} {
    set key [dict get $unit_of [lindex $looped $index]]
    set leaves [scan_restitch::groups [dict get $members $key]]
    incr index [llength [dict get $members $key]]
    if {[llength $result]} {
      incr crossings
    }
    while {[llength $leaves]} {
      set best 0
      set best_distance 1e30
      set position 0
      foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $position
        }
        incr position
      }
      lassign [scan_restitch::walk [lindex $leaves $best 2] $x $y] flops x y
      set leaves [lreplace $leaves $best $best]
      lappend result {*}$flops
    }
  }
  puts "scan_restitch: [llength $ordered] flops in [dict size $members] gate runs and free leaves, $crossings hops between them"
  return $result
}
set chains [dict create]
set traced 0
foreach index {0 1} {
  dict set chains $index [scan_restitch::trace $index]
  incr traced [llength [dict get $chains $index]]
}
set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
if {$traced != $scan_flops} {
  error "cts: chains hold $traced of $scan_flops scan flops"
}
scan_restitch::restitch $chains gate_runs
estimate_parasitics -placement
repair_design
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
tile_hold_repair
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_hold.txt

# Supply pins of the new cells
global_connect

write_db $build/4_cts.odb
