# Cluster clock tree

source [file join [file dirname [info script]] common.tcl]
read_corner_views
read_db $build/3_place.odb
set block [ord::get_db_block]
set ::mode flow
read_sdc $::env(CLUSTER_SDC)
cluster_wire_rc
cluster_routing_layers
set_dont_use $dont_use
set tree_buffer BUFx12_ASAP7_75t_L

# Take the tile and SRAM clock pins off the clock net. With them on one
# tree, the tool balanced every flop against the tiles' insertion delay
# through a chain of delay buffers at the register root, clocked the tiles
# 300 to 450 ps before the flops that feed them, and put the SRAMs on the
# tiles' branch. The register tree is built alone and both are hung on it.
set clock_net [$block findNet clk]
set tile_pins {}
set sram_pins {}
foreach master [concat dda_tile $srams] {
  foreach inst [insts_of $master] {
    set iterm [$inst findITerm clk]
    if {$master eq "dda_tile"} {
      lappend tile_pins $iterm
    } else {
      lappend sram_pins $iterm
    }
    $iterm disconnect
  }
}
puts "clock pins taken off the tree: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs"

# Register tree of BUFx12
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -apply_ndr none

# Buffer of the tree cell at a point, driving a new net
proc new_buffer {name x y} {
  global tree_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a chain of delay buffers between a net and all its loads; returns
# the net that now drives the loads
proc delay_loads {net name count x y} {
  for {set k 0} {$k < $count} {incr k} {
    set buffer [new_buffer "${name}_$k" $x $y]
    set out [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$buffer findITerm A] connect $net
  }
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late arrival at the slow corner, in ps
proc slow_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc update_timing {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# Delay of one tree buffer in a chain of them at the slow corner, in ps
set delay_step 19.0

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
update_timing
set register [mean_clock_arrival clk slow]
puts [format "register tree mean latency %.1f ps at the slow corner" $register]

# Flop clock pins behind each clock gate, through the gate's own tree
proc gated_flops {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::tree_buffer} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match "*DFF*" [$master getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Gated branches. The tool places some clock gates near the root, so their
# flops lead the rest by up to 250 ps; delay each such gate's clock input
# until its flops meet the register tree's mean.
set gate_fixes {}
foreach gate [insts_of ICGx1_ASAP7_75t_R] {
  set pins [gated_flops $gate]
  if {![llength $pins]} {
    continue
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set count [expr {int(($register - $mean) / $delay_step)}]
  if {$count > 0} {
    lappend gate_fixes [list $gate $count]
  }
}
foreach fix $gate_fixes {
  lassign $fix gate count
  set iterm [$gate findITerm CLK]
  lassign [pin_center $iterm] x y
  set net [$iterm getNet]
  # Only the gate moves behind the delay, not its siblings
  set head [new_buffer "clkbuf_[string map {. _} [$gate getName]]_delay" $x $y]
  [$head findITerm A] connect $net
  set out [[$head findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $out
  delay_loads $out "clkbuf_[string map {. _} [$gate getName]]_delay_chain" [expr {$count - 1}] $x $y
}
puts "clock gates delayed: [llength $gate_fixes]"

# Root of the tile branches, beside the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + [dbu 10.0]}]
set branch_root [new_buffer clkbuf_tile_root $root_x $root_y]
set branch_net [[$branch_root findITerm Y] getNet]

# Each tile gets a chain from the branch root: along the south edge to the
# side of the SRAM columns, up to the row of the tile's clock pin, then
# along the spine, one buffer every 80 um
set stage [dbu 80.0]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sram_x0 [$die xMax]
set sram_x1 0
foreach iterm $sram_pins {
  lassign [inst_box [$iterm getInst]] xl yl xh yh
  set sram_x0 [expr {min($sram_x0, $xl)}]
  set sram_x1 [expr {max($sram_x1, $xh)}]
}
set chain_ends {}
foreach iterm $tile_pins {
  set tile [$iterm getInst]
  lassign [pin_center $iterm] pin_x pin_y
  if {$pin_x < $middle} {
    set side_x [expr {$sram_x0 - [dbu 8.0]}]
  } else {
    set side_x [expr {$sram_x1 + [dbu 8.0]}]
  }
  set points [list [list $root_x $root_y] [list $side_x $root_y] [list $side_x $pin_y] [list $pin_x $pin_y]]
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil(double($length) / $stage)))}]
  set net $branch_net
  for {set k 0} {$k < $count} {incr k} {
    # Point at k / count of the path
    set want [expr {double($k) * $length / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$want <= $piece} {
        set t [expr {$piece > 0 ? $want / $piece : 0}]
        set x [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set want [expr {$want - $piece}]
    }
    set buffer [new_buffer "clkbuf_[$tile getName]_$k" $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  $iterm connect $net
  lappend chain_ends [list $iterm $net $pin_x $pin_y]
}
[$branch_root findITerm A] connect $clock_net
update_timing

# Insertion delay of the tile at the slow corner: the mean of the early and
# late clock tree paths of its Liberty view (rise), read from the view
set tile_insertion 0.0
set tile_lib [open $::env(TILE_LIB_SLOW)]
set text [read $tile_lib]
close $tile_lib
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set values {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set at [string range $clock_pin [string first $type $clock_pin] end]
  regexp {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $at -> value
  lappend values $value
}
set tile_insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
puts [format "tile insertion delay %.1f ps (early %.1f, late %.1f)" $tile_insertion {*}$values]

# Delay the register tree until the latest tile's flops no longer lead it.
# The tile branch root stays on the port, ahead of that delay.
set tile_late 0.0
foreach end $chain_ends {
  set tile_late [expr {max($tile_late, [slow_arrival [lindex $end 0]] + $tile_insertion)}]
}
set register [mean_clock_arrival clk slow]
set count [expr {int(($tile_late - $register) / $delay_step)}]
puts [format "register tree %.1f ps, latest tile flop %.1f ps: %d delay buffers" $register $tile_late $count]
if {$count > 0} {
  [$branch_root findITerm A] disconnect
  delay_loads $clock_net clkbuf_register_delay $count $root_x [expr {$root_y + [dbu 4.0]}]
  [$branch_root findITerm A] connect $clock_net
}
update_timing
set register [mean_clock_arrival clk slow]

# Delay each tile branch at its end until its flops meet the register tree
foreach end $chain_ends {
  lassign $end iterm net x y
  set count [expr {int(($register - [slow_arrival $iterm] - $tile_insertion) / $delay_step)}]
  if {$count > 0} {
    delay_loads $net "clkbuf_[[$iterm getInst] getName]_delay" $count $x $y
  }
}

# Leaf buffers of the register tree with no clock gate above them
proc ungated {inst} {
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf*" [$inst getName]] && [ungated $inst]} {
    lappend leaves $inst
  }
}
puts "ungated leaf buffers: [llength $leaves]"

# Hang each SRAM on a sibling of its nearest ungated leaf buffer, placed at
# the SRAM's clock pin, so that it sees the flops' latency
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [inst_box $inst] xl yl xh yh
  if {$pin_x - $xl < $xh - $pin_x} {
    set x [expr {$xl - [dbu 4.0]}]
  } else {
    set x [expr {$xh + [dbu 1.0]}]
  }
  set buffer [new_buffer "clkbuf_sram_[string map {. _} [$inst getName]]" $x $pin_y]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  $iterm connect [[$buffer findITerm Y] getNet]
  puts [format "%s: clock beside %s, %.1f um away" [$inst getName] [$best getName] [um $best_distance]]
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Clock arrival at the tiles and SRAMs: slow corner late, fast corner early
estimate_parasitics -placement
report_clock_skew
report_clock_latency
puts [format "register tree mean: slow %.1f ps, fast %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
foreach master [concat dda_tile $srams] {
  foreach inst [insts_of $master] {
    set pin [get_pins [$inst getName]/clk]
    puts [format "clock arrival %-22s slow %.1f ps, fast %.1f ps" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set values {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in [concat dda_tile $srams]} {
    continue
  }
  lappend values [get_property $pin arrival_max_rise]
}
set values [lsort -real $values]
foreach share {0 0.05 0.5 0.95 1} {
  puts [format "flop clock latency, slow corner, at %.0f%%: %.1f ps" [expr {100 * $share}] \
    [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]]
}

# Repair setup, then hold at both corners with margin for flat timing.
# Global-route parasitics read the worst paths 40 to 60 ps slower than the
# placement estimate here (runs/cluster_clock_tree), so setup is repaired
# with 40 ps in hand.
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 20 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/4_cts_hold.txt

# Supply pins of the new cells
global_connect

write_db $build/4_cts.odb
