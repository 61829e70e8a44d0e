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
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        # Every register is a scan flop (SDFHx1) by now, which the pattern
        # *DFF* of run 4 missed, so that no gate was balanced
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Clock pin slew. The tree of sign-off run 2's layout left 40 register
# clock pins slower than 60 ps at the slow corner (an unbuffered gate
# branch of 56 flip-flops among them), so each such net gets a buffer
# before the branches are balanced; the target leaves room for the routed
# wires.
estimate_parasitics -placement
puts "clock slew: [repair_clock_pin_slew 45.0 clock_slew] buffers after the tree"
estimate_parasitics -placement

# Gated branches. The tree builder balances the clock gates' own trees
# only coarsely against the free registers: in the routed cluster of sign-off
# run 2 the gated port registers (ray and update inputs) were clocked 55 to
# 70 ps before the mean and the free ones up to 59 ps after it, against the
# 50 ps that the port budgets allow. The mean of all registers is pulled
# early by the gated ones themselves (a third of them), so each gate is
# balanced here against the free registers' mean: a branch that arrives
# more than a few ps early gets delay buffers ahead of the gate's clock pin,
# for up to four rounds. (In the trial of the per-unit resets no branch was
# early at this point; the port registers are balanced once more at the
# end of this step.) A BUFx4 there adds 28 ps at the slow corner; with the
# 14 ps that this step assumed up to run 6, every delayed gate got twice
# its need, and in the routed cluster the gated branches clocked 16 to
# 116 ps (median 43 ps) after the free registers, so that hold repair
# buffered the paths between gated and free branches.
set balance_cell BUFx4_ASAP7_75t_L
set balance_step 28.0
set balance_early 6.0

# Late arrival at the slow corner of every register clock pin, in ps, by
# database pin
proc register_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if {[$master name] in [concat dda_tile $::srams]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set gates {}
foreach gate [insts_of ICGx1_ASAP7_75t_R] {
  set names {}
  foreach iterm [gated_flops $gate] {
    lappend names [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  if {[llength $names]} {
    lappend gates [list $gate $names]
  }
}
set balance_count 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set free $arrivals
  foreach entry $gates {
    foreach name [lindex $entry 1] {
      dict unset free $name
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}[dict values $free]] / [dict size $free]}]
  set added 0
  set worst 0.0
  foreach entry $gates {
    lassign $entry gate names
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    set early [expr {$free_mean - $sum / [llength $names]}]
    set worst [expr {max($worst, $early)}]
    if {$early <= $balance_early} {
      continue
    }
    set count [expr {max(1, int(round($early / $balance_step)))}]
    set iterm [$gate findITerm CLK]
    lassign [pin_center $iterm] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $balance_cell -load_pins [list [sta_pin $iterm]] \
        -location [list [um $x] [um $y]] \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      incr balance_count
    }
    incr added
  }
  puts [format "gate balance: round %d, free registers %.1f ps, earliest branch %.1f ps early, %d gates delayed" \
    $round $free_mean $worst $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "gate balance: $balance_count buffers"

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
# late clock tree paths of its Liberty view (rise), read from the view at
# 25 ps of slew at the tile's clock pin, where run 11's tree left the tiles
# (24 to 27 ps at SS). From run 13 the view's tree paths are tables by the
# clock pin's slew; up to run 12 they were single values at a 0 ps edge.
# The pins' own slew is not read here: before the clock-slew repair below
# it stood at 123 ps in run 13's first try.
source [file join [file dirname [info script]] .. view_tree_path.tcl]
set tile_lib [open $::env(TILE_LIB_SLOW)]
set text [read $tile_lib]
close $tile_lib
set tile_slew 25.0
set values {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  lappend values [view_tree_path $text clk $type $tile_slew]
}
set tile_insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
puts [format "tile insertion delay %.1f ps (early %.1f, late %.1f) at a clock slew of %.1f ps" \
  $tile_insertion {*}$values $tile_slew]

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

# Delay each tile branch at its end until its flops meet the register tree,
# then by four more tree buffers. The top's registers that capture tile
# outputs clock later than the tile's flops at FF, since the balance takes
# the tile pin's late arrival against the registers' mean and the derates
# widen the gap, and in run 6 hold repair spent about 1,050 buffers on the
# tile outputs. Four buffers (89 ps at SS, 54 ps at FF) clear most of
# them; a fifth would take the hold of scan_in into u_tile0's chain head in
# shift mode below 5.2 ps at FF, and setup out of the tiles keeps 110 ps at
# SS (scripts/tile_clock_offset.tcl on run 6's layout).
set tile_offset_buffers 4
foreach end $chain_ends {
  lassign $end iterm net x y
  set count [expr {int(($register - [slow_arrival $iterm] - $tile_insertion) / $delay_step) + $tile_offset_buffers}]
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

# Stitch the top's chains again by clock leaf
# The three clk chains share their flops out in bands of about equal
# length across the die, the lowest band to the lowest scan_in port, so
# that each chain runs out along the spine and back to the west edge.
source [file join [file dirname [info script]] .. scan_restitch.tcl]
set clk_flops {}
foreach index {16 17 18} {
  lappend clk_flops {*}[scan_restitch::trace $index]
}
set pclk_flops [scan_restitch::trace 19]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $clk_flops] + [llength $pclk_flops] != $scan_flops} {
  error "cts: the top's chains hold [expr {[llength $clk_flops] + [llength $pclk_flops]}] of $scan_flops scan flops"
}
set ports {}
foreach index {16 17 18} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list [$box yMin] $index]
}
set chains [dict create]
foreach band [scan_restitch::bands [scan_restitch::groups $clk_flops] 3] entry [lsort -integer -index 0 $ports] {
  set members {}
  foreach group $band {
    foreach flop [lindex $group 2] {
      lappend members [lindex $flop 0]
    }
  }
  dict set chains [lindex $entry 1] $members
}
dict set chains 19 $pclk_flops
scan_restitch::restitch $chains scan_restitch::settle_end
foreach index {16 17 18 19} {
  scan_restitch::place_at_port [$block findInst scan_out_buffer_$index] "scan_out\[$index\]"
}

# Buffer the long wires of the new chains
# The chains' last hops run to the port buffers at the west edge, and
# routed wires ran slower than their placement estimates in run 3 (a wire
# buffer chain at 855 ps), so the whole top is repaired with a margin.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Registers far from their leaf buffer. The tree builder can hang a register
# on a leaf whose other loads lie far off: in run 5, u_mbist.fail stood
# 137.6 um from its leaf buffer, whose seven other loads lay near x = 600 um,
# so that the late slew repair put its buffer at their centre and the
# register read 122.6 ps of clock slew at TT once routed, against 60. A
# register on a leaf net (one that drives no tree buffer) more than 60 um
# from the net's driver moves to another leaf buffer under the same clock
# gate within that reach, the one whose output arrives nearest the register
# mean and no further from it than its own leaf's. Only where none is in
# reach does it get a tree buffer of its own
# beside it, driven from the driver's input net. In run 6 every such
# register got its own buffer, and the 129 um input wire of one
# (u_dispatch.entry_skid[211]) made it the latest port register at
# sign-off, 49.1 ps after the mean against 50. This runs ahead of the port
# balance, which then sees the moved registers.
proc leaf_drivers {} {
  global tree_buffer
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set trunk 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] eq $tree_buffer} {
        set trunk 1
        break
      }
    }
    if {!$trunk} {
      lappend leaves [list $inst [clock_gate_of $inst]]
    }
  }
  return $leaves
}

proc repair_clock_reach {reach prefix} {
  global srams tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tree_buffer]
  set leaves [leaf_drivers]
  set mean [mean_clock_arrival clk slow]
  set count 0
  set moved 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [[$inst getMaster] getName]
    if {$cell in [concat dda_tile $srams] || [string match ICG* $cell]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver ""
    set trunk 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[[$term getInst] getMaster] getName] eq $tree_buffer} {
        set trunk 1
      }
    }
    if {$trunk || $driver eq "" || [[$driver getMaster] getName] ne $tree_buffer} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set distance [um [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$distance <= $reach} {
      continue
    }

    # Find the leaf in reach under the same gate that arrives nearest the
    # mean, and no further from it than the register's own leaf, whose depth
    # a buffer of its own would keep
    set gate [clock_gate_of $driver]
    set own [get_property [get_pins [sta_name [$driver getName]]/Y] arrival_max_rise]
    set best ""
    set best_off [expr {abs($own - $mean)}]
    foreach entry $leaves {
      lassign $entry leaf leaf_gate
      if {$leaf eq $driver || $leaf_gate ne $gate} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      if {[um [expr {abs($x - $lx) + abs($y - $ly)}]] > $reach} {
        continue
      }
      set arrival [get_property [get_pins [sta_name [$leaf getName]]/Y] arrival_max_rise]
      set off [expr {abs($arrival - $mean)}]
      if {$off <= $best_off} {
        set best $leaf
        set best_off $off
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clock reach: %s, %.1f um from %s, moves to %s (%.1f ps from the mean)" \
        [$inst getName] $distance [$driver getName] [$best getName] $best_off]
      incr moved
      continue
    }

    # Give it a buffer of its own where no leaf is in reach
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock reach: %s, %.1f um from %s, gets %s" [$inst getName] $distance \
      [$driver getName] $name]
    incr count
  }
  puts "clock reach: $moved registers moved to a nearer leaf, $count buffers"
  return [expr {$moved + $count}]
}
estimate_parasitics -placement
if {[repair_clock_reach 60.0 clock_reach] > 0} {
  detailed_placement
}

# Port registers within 20 ps of the mean arrival here, which leaves 30 ps
# of the 50 ps that the port budgets allow for the routed wires: in the
# trial placement of the per-unit resets, the free tree spread over 85 ps
# and port registers stood from 26 ps early to 54 ps late
estimate_parasitics -placement
# A late port register can move onto any net above its leaf here, since
# the late clock slew repair below buffers the slow registers of a trunk.
# With the ECO's limit of 80 um, u_dispatch.ray_taken stayed 125 ps late.
set port_move_span 250.0
puts "port balance: [balance_port_registers 20.0 $balance_step clock_port 1] edits"
set port_move_span 80.0
detailed_placement
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement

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
detailed_placement

# Clock pins that repair and legalization left slow: in the routed cluster
# of sign-off run 2, the synchronizer's and two other flip-flops were 150
# to 210 ps at the typical corner, behind leaf wires stretched after the
# tree. This runs ahead of hold repair, whose buffers it would otherwise
# shift by the new buffers' delay.
estimate_parasitics -placement
if {[repair_clock_pin_slew 45.0 clock_slew_late] > 0} {
  detailed_placement
}

# Hold, with 12 ps on scan hops. At 5 ps (runs 7 to 11) the sign-off read
# hold on scan hops at +6.1 ps at SS and +5.0 ps at FF in run 11, below
# release 1.1's +11.4 and +5.2 ps; in that layout 3 scan inputs read under
# 12 ps at SS and 163 at FF, in func mode, where the scan input's check is
# timed with the enable at 0. The later stages repair them to 12 ps too.
# Each hold buffer keeps 30 ps of setup in
# hand: hold repair otherwise spends setup down to zero as it reads it here,
# and the routed wires then take it away (run 5's trial after the record:
# upd_data[92] to u_update_writer.ready_q behind five hold buffers, -32.9 ps
# of setup once routed). Global route reads the worst paths 40 to 60 ps
# slower than this estimate; the global-route stage keeps 20 ps and the ECO
# 10 ps, and repairs the hold that is left.
estimate_parasitics -placement
scan_hold_repair 20 12 -max_buffer_percent 30 -setup_margin 30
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
