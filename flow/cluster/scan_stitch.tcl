# Top scan chain stitching by location

source [file join [file dirname [info script]] .. scan_restitch.tcl]

set block [ord::get_db_block]

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the top's scan flops by clock domain, then by clock net
set domains [dict create clk {} pclk {}]
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set root [clock_root $clock]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend branches $root,[$clock getName] \
    [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Order each branch as a serpentine in bands of four rows
# A link between two branches of the tree sees their skew as hold, so the
# chains cross branches only between groups, which go from west to east.
set band 4.32
proc serpentine_compare {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $band)}]
    set x [lindex $flop 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
  }
  set ordered {}
  foreach entry [lsort -command serpentine_compare $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set keyed_branches {}
dict for {key members} $branches {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  lappend keyed_branches [list [expr {$sum / [llength $members]}] $key]
}
foreach entry [lsort -real -index 0 $keyed_branches] {
  set key [lindex $entry 1]
  set root [lindex [split $key ,] 0]
  dict lappend domains $root {*}[serpentine [dict get $branches $key] $band]
}

# Three chains on clk and one on pclk
set clk_flops [dict get $domains clk]
set pclk_flops [dict get $domains pclk]
if {[llength $clk_flops] < 3 || [llength $pclk_flops] < 1} {
  error "scan_stitch: [llength $clk_flops] clk and [llength $pclk_flops] pclk scan flops"
}
set third [expr {([llength $clk_flops] + 2) / 3}]
set chains [dict create \
  16 [lrange $clk_flops 0 [expr {$third - 1}]] \
  17 [lrange $clk_flops $third [expr {2 * $third - 1}]] \
  18 [lrange $clk_flops [expr {2 * $third}] end] \
  19 $pclk_flops]


# Net on a flop's QN, made if the flop has none
proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $term connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
dict for {index chain} $chains {
  set chain [scan_restitch::settle_end $chain]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # Free scan_out from its tie cell, which the RTL drives low
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  # A port buffer between the chain's last flop and its port, as every
  # other port has
  # The buffer stands at its port, so that the long wire from the chain's
  # last flop is the one that repair_design buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  scan_restitch::place_at_port $buffer "scan_out\[$index\]"
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  puts "scan_stitch: chain $index has [llength $chain] flops"
}

# A net reaches a port directly or through the port buffers
proc reaches_port {net from_inst depth} {
  if {$net eq "NULL" || $depth > 12} {
    return 0
  }
  if {[llength [$net getBTerms]] == 1} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from_inst || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
    if {[reaches_port [[$inst findITerm $other] getNet] $inst [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Check that every tile's chains reach the top's ports
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "dda_tile"} {
    continue
  }
  foreach bit {0 1} {
    foreach pin [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      set term [$tile findITerm $pin]
      if {$term eq "NULL" || ![reaches_port [$term getNet] $tile 0]} {
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          foreach iterm [[$term getNet] getITerms] {
            puts "scan_stitch: on [[$term getNet] getName]: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) [[$iterm getMTerm] getName]"
          }
        }
        error "scan_stitch: [$tile getName]/$pin does not reach a port"
      }
    }
  }
}
