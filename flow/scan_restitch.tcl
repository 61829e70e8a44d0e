# Scan chain reordering by clock leaf

# Each hop between two scan flops is a hold path whose skew is the distance
# between their clock leaves. After the tree is built, every chain is
# stitched again leaf by leaf, so that a hop crosses to another leaf only
# once per leaf group. Each chain is a loop that leaves its ports' edge in
# one half of its band and comes back in the other, so that both ends stay
# near the ports.

namespace eval scan_restitch {}

# Driver of a net, or an empty string
proc scan_restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net on a flop's QN, made if the flop has none
proc scan_restitch::output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $term connect $net
  }
  return $net
}

# Net that reaches the first flop's SI from a scan_in port
# It is the port's net or the output of the port buffer.
proc scan_restitch::head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: $port has no net"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [string match *input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Flop location in microns
proc scan_restitch::place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Greedy nearest-neighbour order of a group's flops from a point
proc scan_restitch::walk {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered [lindex $flop 0]
    lassign [lrange $flop 1 2] x y
  }
  return [list $ordered $x $y]
}

# Order one chain's leaf groups as a loop from the port edge
# groups: list of {centroid_x centroid_y flops}, flops as {inst x y}
proc scan_restitch::loop {groups port_x port_y} {
  set ys {}
  foreach group $groups {
    lappend ys [lindex $group 1]
  }
  set ys [lsort -real $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set near {}
  set far {}
  foreach group $groups {
    if {($port_y >= $median) == ([lindex $group 1] >= $median)} {
      lappend near $group
    } else {
      lappend far $group
    }
  }

  # Go out along the half nearer the ports, come back along the other
  set west [expr {$port_x <= [lindex [lsort -real -index 0 $groups] end 0] / 2.0}]
  set out [lsort -real -index 0 {*}[expr {$west ? "" : "-decreasing"}] $near]
  set back [lsort -real -index 0 {*}[expr {$west ? "-decreasing" : ""}] $far]
  set x $port_x
  set y $port_y
  set ordered {}
  foreach group [concat $out $back] {
    lassign [walk [lindex $group 2] $x $y] flops x y
    lappend ordered {*}$flops
  }
  return $ordered
}

# Cut leaf groups into bands of about equal flop count, by centroid y
proc scan_restitch::bands {groups count} {
  set total 0
  foreach group $groups {
    incr total [llength [lindex $group 2]]
  }
  set bands {}
  set band {}
  set filled 0
  foreach group [lsort -real -index 1 $groups] {
    lappend band $group
    incr filled [llength [lindex $group 2]]
    if {[llength $bands] < $count - 1 && $filled >= $total * ([llength $bands] + 1) / double($count)} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  return $bands
}

# Leaf groups of a list of flops, keyed by their clock net
proc scan_restitch::groups {flops} {
  set members [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan_restitch: [$inst getName] has no clock"
    }
    dict lappend members [$net getName] [list $inst {*}[place_of $inst]]
  }
  set groups {}
  dict for {name list} $members {
    set sx 0.0
    set sy 0.0
    foreach flop $list {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
    }
    set count [llength $list]
    lappend groups [list [expr {$sx / $count}] [expr {$sy / $count}] $list]
  }
  return $groups
}

# Stitch the chains again
# chains: dict of chain index to its list of flop instances. Each chain's
# scan_in port net (or its port buffer's output) and the driver of its
# scan_out port (the port itself or a buffer named scan_out_buffer_INDEX)
# are kept; the flops between are reordered by leaf. A proc given as
# settle takes a chain's ordered flops and returns them as stitched.
proc scan_restitch::restitch {chains {settle ""}} {
  set block [ord::get_db_block]

  # Find each chain's head net and tail pin before cutting
  set heads [dict create]
  set tails [dict create]
  dict for {index flops} $chains {
    dict set heads $index [head_net $block "scan_in\[$index\]"]
    set port [$block findBTerm "scan_out\[$index\]"]
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer ne "NULL"} {
      dict set tails $index [list iterm [$buffer findITerm A]]
    } else {
      dict set tails $index [list bterm $port]
    }
  }

  # Buffers on the old hops, such as hold buffers, from each SI back
  set candidates [dict create]
  dict for {index flops} $chains {
    foreach inst $flops {
      set net [[$inst findITerm SI] getNet]
      while {$net ne "NULL"} {
        set driver [driver $net]
        if {$driver eq ""} {
          break
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          break
        }
        dict set candidates [$buffer getName] $buffer
        set net [[$buffer findITerm A] getNet]
      }
    }
  }

  # Cut every SI and tail connection
  dict for {index flops} $chains {
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    lassign [dict get $tails $index] kind term
    $term disconnect
  }

  # Remove the old hops' buffers that are left without loads
  set removed 0
  while {1} {
    set dead {}
    foreach inst [dict values $candidates] {
      if {[string match scan_out_buffer_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        lappend dead $inst
        continue
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
      }
      lappend dead $inst
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      dict unset candidates [$inst getName]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "scan_restitch: removed $removed buffers left without loads"

  # Order and stitch each chain
  set result [dict create]
  dict for {index flops} $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set box [$port getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set groups [groups $flops]
    set ordered [loop $groups $port_x $port_y]
    if {$settle ne ""} {
      set ordered [$settle $ordered]
    }
    set net [dict get $heads $index]
    set hops 0
    set previous ""
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr hops
      }
      set net [output_net $block $inst]
      set previous $inst
    }
    lassign [dict get $tails $index] kind term
    $term connect $net
    puts "scan_restitch: chain $index has [llength $ordered] flops on [llength $groups] leaves, $hops hops between leaves"
    dict set result $index $ordered
  }
  return $result
}

# Flops of a chain in stitched order, from its scan_in port
proc scan_restitch::trace {index} {
  set block [ord::get_db_block]
  set net [head_net $block "scan_in\[$index\]"]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    set frontier [list $net]
    # Follow buffers on the hop until a flop's SI
    for {set depth 0} {$depth < 16 && $next eq "" && [llength $frontier]} {incr depth} {
      set step {}
      foreach hop $frontier {
        foreach iterm [$hop getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
            lappend step [[$inst findITerm Y] getNet]
          }
        }
        if {$next ne ""} {
          break
        }
      }
      set frontier $step
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $flops
}

# Keep a synchronizer's first stage off the end of a chain
# Its output would then reach a port of the other domain's chain.
proc scan_restitch::settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_restitch: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# Set a port buffer down in the core next to its port
proc scan_restitch::place_at_port {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold repair with a smaller margin on scan hops
# The margin for flat timing covers paths that cross a block's edge or
# clock branches; a scan hop inside one leaf sees neither, and at the
# full margin about half of them took a buffer that toggles with
# functional data. Scan hops are repaired to scan_margin, all else to
# margin. The kit's hold cells (HB1xp67 to HB4xp67, L and R) are freed for
# the repair alone: the platform bars every fractional drive, and with
# only BUFx2 left hold repair strung one buffer for each 15 to 20 ps. In
# a trial of the cluster's tree stage, the same
# repair took 1,570 HB4xp67 in place of 3,140 BUFx2.
proc scan_hold_repair {margin scan_margin args} {
  set hold_cells [get_lib_cells -quiet {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  if {![llength $hold_cells]} {
    error "scan_hold_repair: no HB*xp67 hold cell is loaded"
  }
  unset_dont_use $hold_cells
  set scan_pins [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $margin {*}$args
  unset_path_exceptions -hold -to $scan_pins
  repair_timing -hold -hold_margin $scan_margin {*}$args
  set_dont_use $hold_cells
}
