# Clock causes of the cluster's hold buffers, one corner and mode
# A report, not a check: it judges nothing.
#
#   CLUSTER_DB=build/dda_cluster/6_final.odb \
#   CLUSTER_SPEF=build/dda_cluster/6_final_fast.spef \
#   CLUSTER_SDC=flow/constraints/dda_cluster.sdc \
#   TILE_LIB=build/dda_tile/views/dda_tile_fast.lib \
#   CORNER=FF MODE=func CAUSES_OUT=build/hold_causes \
#   openroad -exit -no_init -threads 1 scripts/hold_causes.tcl
#
# For each register pin that a hold buffer (a cell named hold*) drives, as
# in hold_skew.tcl, the worst hold path and both its clock paths: where the
# two clock paths part, the reconvergence credit, the clock gate and leaf
# net above each register, the clock edit cells on each path (gate
# balance, port balance, reach and slew buffers, the tree builder's own
# delay buffers), the hold buffers on the data path, and for a scan hop its
# place in the top's chain. Writes CAUSES_OUT/MODE_CORNER/causes.tsv and
# prints a summary by class, the clock gates' branch arrivals, and the top
# chains' hops by clock skew with the chain length that an order by clock
# arrival would give. The session is set up by cluster_timer.tcl.

if {![info exists ::env(CAUSES_OUT)]} {
  puts "hold_causes: CAUSES_OUT is not set"
  exit 1
}
set started [clock seconds]
proc progress {text} {
  puts [format "hold_causes: %4d s, %s" [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

# Time the corner and mode
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts cluster_timer.tcl]
cluster_timer_session hold_causes
set out [file join $::env(CAUSES_OUT) $::env(MODE)_$::env(CORNER)]
file mkdir $out
progress [format "%s %s timed: worst hold %.1f ps" $::env(MODE) $::env(CORNER) [expr {[sta::worst_slack_cmd min] * 1e12}]]

set block [ord::get_db_block]
set macros {dda_tile fakeram_256x64 fakeram7_128x64 fakeram_256x128}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc mid {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Clock gate and leaf net above each register clock pin
proc gate_of {inst} {
  while {1} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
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
      return [$driver getName]
    }
    set inst $driver
  }
}

# Branch arrivals: every register's mid arrival at the corner, by gate
set gate_of_register {}
set branch {}
set free {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {$master in $macros || [string match ICG* $master]} {
    continue
  }
  set time [mid $pin]
  set gate [gate_of $inst]
  dict set gate_of_register [$inst getName] $gate
  if {$gate eq ""} {
    lappend free $time
  } else {
    dict lappend branch $gate $time
  }
}
set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
progress [format "%d free registers, mean %.1f ps; %d clock gates" [llength $free] $free_mean [dict size $branch]]

# Clock edit cells on a clock path, counted by name prefix
proc edits {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    foreach prefix {clock_balance clock_port_eco clock_port clock_reach clock_slew_eco clock_slew_late clock_slew delaybuf sram_skew} {
      if {[string match ${prefix}_* $name]} {
        dict incr found $prefix
        break
      }
    }
  }
  return [join [lmap {key value} $found {string cat $key:$value}] ,]
}

# Top chains in stitched order
source [file join $scripts .. flow scan_restitch.tcl]
set chain_of {}
set chains {}
foreach index {16 17 18 19} {
  set flops [scan_restitch::trace $index]
  if {![llength $flops]} {
    puts "hold_causes: chain $index has no flops"
    exit 1
  }
  set position 0
  foreach flop $flops {
    dict set chain_of [$flop getName] [list $index $position]
    incr position
  }
  dict set chains $index $flops
}

# Register pins behind hold buffers
set ends {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [$term getInst]
    if {[$term isOutputSignal] || [string match hold* [$load getName]]} {
      continue
    }
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      dict set ends "[$load getName]/[[$term getMTerm] getName]" 1
    }
  }
}
if {![dict size $ends]} {
  puts "hold_causes: no register behind a hold buffer"
  exit 1
}

# Reference register of the core port budgets
set reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference $::clock_arrival::chosen($key)
}

set table [open $out/causes.tsv w]
puts $table [join {pin class slack_ps setup_slack_ps start launch_clock capture_clock launch_early_ps
  capture_late_ps crpr_ps effective_gap_ps skew_mid_ps common_pin common_mid_ps capture_mid_ps launch_gate capture_gate same_leaf
  launch_edits capture_edits hold_buffers buffer_delay_ps chain hop_from} \t]
set rows {}
set untimed 0
foreach name [dict keys $ends] {
  set pin [get_pins $name]
  set found [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $found]} {
    incr untimed
    continue
  }
  set end [lindex $found 0]
  set slack [expr {[$end slack] * 1e12}]
  set capture_late [expr {[$end target_clk_delay] * 1e12}]
  set path [$end path]
  set data [$path pins]
  set start [[$path start_path] pin]
  set capture_pins [[$end target_clk_path] pins]
  set capture_inst [sta::sta_to_db_inst [$pin instance]]

  # Launch: the clock pin that the path comes from, or the port reference
  set launch_clock ""
  set launch_pins {}
  if {[$start is_top_level_port]} {
    set class port
    if {$reference ne ""} {
      set launch_clock $reference
    }
  } else {
    set cell [get_name [[$start instance] cell]]
    set class [expr {$cell eq "dda_tile" ? "tile output" : [string match fakeram* $cell] ? "sram output" : "register"}]
    set at [lsearch -exact $data $start]
    set launch_pins [lrange $data [expr {$at + 1}] end]
    set launch_clock [lindex $launch_pins 0]
  }
  set kind [expr {[string match */SI $name] ? "$class to scan input" : "$class to data input"}]

  # Capture clock path and where the two part
  set capture_clock [lindex $capture_pins 0]
  set common ""
  foreach candidate $capture_pins {
    if {[lsearch -exact $launch_pins $candidate] >= 0} {
      set common $candidate
      break
    }
  }
  set crpr 0.0
  set common_mid ""
  if {$common ne ""} {
    set crpr [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    set common_mid [format %.1f [mid $common]]
  }
  set launch_early ""
  set gap ""
  set skew ""
  if {$launch_clock ne ""} {
    set launch_early [get_property $launch_clock arrival_min_rise]
    set gap [expr {$capture_late - $crpr - $launch_early}]
    set skew [expr {[mid $capture_clock] - [mid $launch_clock]}]
  }

  # Gates and leaves
  set launch_gate ""
  set same_leaf ""
  if {$class eq "register"} {
    set launch_inst [sta::sta_to_db_inst [$start instance]]
    set launch_gate [gate_of $launch_inst]
    set same_leaf [expr {[[$launch_inst findITerm CLK] getNet] eq [[$capture_inst findITerm CLK] getNet]}]
  }
  set capture_gate [gate_of $capture_inst]

  # Hold buffers on the data path
  set buffers 0
  set delay 0.0
  foreach data_pin $data {
    if {[get_property $data_pin direction] ne "output"} {
      continue
    }
    set buffer [get_full_name [$data_pin instance]]
    if {![string match hold* $buffer]} {
      continue
    }
    incr buffers
    set step 0.0
    foreach edge {rise fall} {
      set step [expr {max($step, [get_property $data_pin arrival_min_$edge] - [get_property [get_pins $buffer/A] arrival_min_$edge])}]
    }
    set delay [expr {$delay + $step}]
  }

  # Place in the chain of a scan hop
  set chain ""
  set hop_from ""
  set capture_name [$capture_inst getName]
  if {[string match */SI $name] && [dict exists $chain_of $capture_name]} {
    lassign [dict get $chain_of $capture_name] index position
    set chain $index
    if {$position > 0} {
      set hop_from [[lindex [dict get $chains $index] [expr {$position - 1}]] getName]
    }
  }

  set setup [get_property $pin slack_max]
  set row [list $name $kind [format %.1f $slack] \
    [expr {[string is double -strict $setup] && abs($setup) < 1e15 ? [format %.1f $setup] : ""}] \
    [get_full_name $start] [expr {$launch_clock eq "" ? "" : [get_full_name $launch_clock]}] \
    [get_full_name $capture_clock] [expr {$launch_early eq "" ? "" : [format %.1f $launch_early]}] \
    [format %.1f $capture_late] [format %.1f $crpr] [expr {$gap eq "" ? "" : [format %.1f $gap]}] \
    [expr {$skew eq "" ? "" : [format %.1f $skew]}] [expr {$common eq "" ? "" : [get_full_name $common]}] \
    $common_mid [format %.1f [mid $capture_clock]] $launch_gate $capture_gate $same_leaf [edits $launch_pins] [edits $capture_pins] $buffers \
    [format %.1f $delay] $chain $hop_from]
  puts $table [join $row \t]
  lappend rows $row
}
close $table
progress "[dict size $ends] register pins behind hold buffers, $untimed without a hold path; $out/causes.tsv"

# Summary by class
# Columns of a row: 2 slack, 7 launch early, 8 capture late, 9 credit,
# 10 gap less credit, 11 skew at mid arrivals, 13 common pin mid, 14 capture
# mid, 17 same leaf, 18 and 19 edit cells, 20 buffers, 21 their delay
puts [format "%-28s %5s %6s %7s %7s %6s %7s %7s %8s %6s %7s %6s" class pins slack launch capture credit eff_gap skew uncommon "same" buffers delay]
set classes {}
foreach row $rows {
  dict lappend classes [lindex $row 1] $row
}
foreach kind [lsort [dict keys $classes]] {
  set members [dict get $classes $kind]
  set columns {}
  foreach {column index} {slack 2 launch 7 capture 8 crpr 9 effective 10 skew 11 delay 21} {
    set values {}
    foreach row $members {
      if {[lindex $row $index] ne ""} {
        lappend values [lindex $row $index]
      }
    }
    dict set columns $column [median $values]
  }
  set uncommon {}
  set same 0
  set count 0
  foreach row $members {
    if {[lindex $row 13] ne ""} {
      lappend uncommon [expr {[lindex $row 14] - [lindex $row 13]}]
    }
    if {[lindex $row 17] eq "1"} {
      incr same
    }
    incr count [lindex $row 20]
  }
  set uncommon [median $uncommon]
  puts [format "%-28s %5d %6s %7s %7s %6s %7s %7s %8s %6d %7d %6s" $kind [llength $members] \
    {*}[lmap column {slack launch capture crpr effective skew} {dict get $columns $column}] \
    [expr {$uncommon eq "" ? "-" : [format %.1f $uncommon]}] $same $count [dict get $columns delay]]
}
puts "medians in ps: hold slack, launch clock early (the port budgets' reference register for a port),"
puts "capture clock late, reconvergence credit, capture less credit less launch, capture less launch at"
puts "mid arrivals, capture clock path below the point where the two part (mid); pins whose two registers"
puts "share a leaf net; hold buffers on the worst paths (sum) and their delay on a path"

# Clock edit cells by class: pins whose capture or launch path holds each
puts "clock edit cells on the clock paths, pins by class (capture / launch):"
foreach kind [lsort [dict keys $classes]] {
  set counts {}
  foreach row [dict get $classes $kind] {
    foreach {side index} {capture 19 launch 18} {
      foreach item [split [lindex $row $index] ,] {
        if {$item ne ""} {
          dict incr counts "[lindex [split $item :] 0] $side"
        }
      }
    }
  }
  puts "  $kind: [join [lmap key [lsort [dict keys $counts]] {string cat $key " " [dict get $counts $key]}] {, }]"
}

# Clock gate branches against the free registers
puts [format "clock gate branches at %s: free registers' mean %.1f ps" $::env(CORNER) $free_mean]
set offsets {}
dict for {gate times} $branch {
  lappend offsets [list $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $free_mean}] [llength $times]]
}
set offsets [lsort -real -index 1 $offsets]
foreach share {0 0.1 0.5 0.9 1} {
  set entry [lindex $offsets [expr {min([llength $offsets] - 1, int($share * [llength $offsets]))}]]
  puts [format "  at %3.0f%%: %+.1f ps (%s, %d registers)" [expr {100 * $share}] [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}

# Top chains: hops by skew, and the length of an order by arrival
# Each hop's skew is the capture flop's mid arrival less the launch flop's.
# The other order visits the chain's leaf groups (flops on one clock net)
# from the latest to the earliest and walks each group from the last
# point, so that no hop between groups runs to a later clock.
puts "top chains at $::env(CORNER): hops between clock nets and their skew, chain length now and in arrival order"
foreach index [dict keys $chains] {
  set flops [dict get $chains $index]
  set time {}
  foreach flop $flops {
    dict set time [$flop getName] [mid [get_pins [$flop getName]/CLK]]
  }
  set port [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set port_x [ord::dbu_to_microns [$port xMin]]
  set port_y [ord::dbu_to_microns [$port yMin]]
  set across 0
  set later 0
  set later20 0
  set length 0.0
  set px $port_x
  set py $port_y
  set previous ""
  foreach flop $flops {
    lassign [scan_restitch::place_of $flop] x y
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr across
        set skew [expr {[dict get $time [$flop getName]] - [dict get $time [$previous getName]]}]
        if {$skew > 0} {
          incr later
        }
        if {$skew > 20} {
          incr later20
        }
      }
    }
    set previous $flop
  }
  set groups {}
  foreach group [scan_restitch::groups $flops] {
    set sum 0.0
    foreach flop [lindex $group 2] {
      set sum [expr {$sum + [dict get $time [[lindex $flop 0] getName]]}]
    }
    lappend groups [list [expr {$sum / [llength [lindex $group 2]]}] [lindex $group 2]]
  }
  set x $port_x
  set y $port_y
  set ordered_length 0.0
  foreach group [lsort -real -decreasing -index 0 $groups] {
    lassign [scan_restitch::walk [lindex $group 1] $x $y] members nx ny
    foreach member $members {
      lassign [scan_restitch::place_of $member] mx my
      set ordered_length [expr {$ordered_length + abs($mx - $x) + abs($my - $y)}]
      set x $mx
      set y $my
    }
  }
  puts [format "  chain %d: %d flops, %d hops between clock nets, %d to a later clock, %d over 20 ps later; length %.0f um, in arrival order %.0f um" \
    $index [llength $flops] $across $later $later20 $length $ordered_length]
}
progress done
