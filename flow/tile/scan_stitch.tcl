# Scan chain stitching by location

set block [ord::get_db_block]

# Collect the scan flops with their places and clock nets
set flops {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  set flop [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend flops $flop
  dict lappend groups [$clock getName] $flop
}
if {[llength $flops] < 2} {
  error "scan_stitch: [llength $flops] scan flops found"
}

# Order each clock branch as a serpentine from the north edge down
# Bands of 20 rows keep each link short.
set band 5.4
proc serpentine_compare {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] > [lindex $b 0] ? -1 : 1}]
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

# Keep each clock gate's flops together, branches from west to east
# A link between two branches of the tree sees their skew as hold, so the
# chains cross branches only between groups.
set branches {}
dict for {clock members} $groups {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  lappend branches [list [expr {$sum / [llength $members]}] $clock]
}
set order {}
foreach branch [lsort -real -index 0 $branches] {
  lappend order {*}[serpentine [dict get $groups [lindex $branch 1]] $band]
}

# Two chains of equal length
set half [expr {[llength $order] / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
puts "scan_stitch: [llength $flops] flops on [dict size $groups] clock nets"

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
set index 0
foreach chain $chains {
  set ordered $chain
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
  foreach inst $ordered {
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
  $output connect $net
  puts "scan_stitch: chain $index has [llength $ordered] flops"
  incr index
}
