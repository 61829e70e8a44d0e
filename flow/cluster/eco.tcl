# Cluster timing ECO on the routed database
#
# Three passes, each a stage of its own. The first (ECO_PASS 1, from the
# detailed route) balances the port registers and SRAM clocks and repairs
# setup and hold; the second (ECO_PASS 2, from the first) repairs only the
# hold misses that the first pass's rerouted wires left; the third (ECO_PASS
# 3, from the second) repairs the last slew, clock slew and hold misses that
# sign-off found on the second. In run 4's trial
# of the first pass, hold repaired to 10 ps before routing read -14.6 ps
# once 5,972 nets were routed again and extracted (u_status_regs, whose
# capture leaf sits behind a 46 ps wire buffer); a second repair on the
# extracted wires changes a few cells and routes far fewer nets again.

source [file join [file dirname [info script]] common.tcl]
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass == 1} {
  set eco_in 5_route
  set eco_out 5_2_eco
} elseif {$pass == 2} {
  set eco_in 5_2_eco
  set eco_out 5_3_eco
} elseif {$pass == 3} {
  set eco_in 5_3_eco
  set eco_out 5_4_eco
} else {
  error "eco: ECO_PASS is 1, 2 or 3, not $pass"
}
puts "eco: pass $pass, $eco_in to $eco_out"
load_routed_stage $build/$eco_in.odb
set block [ord::get_db_block]

# A net named like a cell cannot stand in the Verilog netlist, and the SPEF
# reader takes its NAME:NODE for the cell's pin and drops its parasitics,
# so such a net stops the stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "eco: net [$net getName] shares its name with a cell"
  }
}
set spef $build/$eco_in.spef

# Parasitics of the routed wires, as the route stage extracted them. The
# second and third passes read them over estimates from the placement,
# which stay only on the nets that their repairs make or change: with none,
# the resizer read each new net as a wire of no length, and in run 6 a
# BUFx2 (wire34168) on a long bus wire read setup met and took the path to
# -18.0 ps once routed. The first pass moves clock pins between nets
# outside the resizer, and its setup repair stops on such edits under
# estimates (EST-0104), so it takes the estimates after its setup repair.
proc read_routed_parasitics {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
if {$pass == 1} {
  set read_parasitics {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
} else {
  set read_parasitics {read_routed_parasitics $spef}
}
eval $read_parasitics
read_constraints_again $read_parasitics
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Pins of every signal and clock net, to find the nets that the repair touches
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

# No slew repair here. In run 4 repair_design on the routed database ran
# ahead of the incremental global route, so the 26 nets that it made got
# no route and were never routed (LVS opens), and its buffers, judged with
# wires estimated from placement, cost 110 ps of setup once routed. Slew
# is repaired in the tree stage with a margin.
global_route -start_incremental

# The legalizer, which places each inserted buffer, is set up by one
# detailed placement with every cell locked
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

# Port registers within 35 ps of the mean clock arrival on the routed
# wires, against the 50 ps that the port budgets allow: in sign-off run 2
# the gated port registers drifted from 20 ps early after the tree to 60 ps
# early once routed, as the free tree's long wires slowed
#
# A late port register whose clock buffer is the only load of the buffer
# above it is a stage late: the tree stage's clock-slew repair put that
# buffer below a leaf and moved the leaf's registers onto it. The stage
# above is taken out, and the buffer is driven from its input net. In run 11
# the 13 ivl_data registers behind clock_slew_728707, the one load of
# clkbuf_3_3_0 of the collector's output gate, read 53.7 ps late at SS
# against 50 ps, and the gate's other leaves 22 to 28 ps.
proc lift_late_stages {limit} {
  set block [ord::get_db_block]
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  set arrivals {}
  dict for {pin corners} $all {
    set time [expr {[dict get $corners slow] * 1e12}]
    set sum [expr {$sum + $time}]
    dict set arrivals [get_full_name $pin] $time
  }
  set mean [expr {$sum / [dict size $all]}]
  set stages {}
  dict for {name inst} [port_register_pins] {
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean <= $limit} {
      continue
    }
    set leaf [clock_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set above_net [[$leaf findITerm A] getNet]
    set above [clock_driver $above_net]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]
        || [llength [$above_net getITerms]] != 2 || [llength [$above_net getBTerms]]} {
      continue
    }
    dict set stages [$leaf getName] [list $leaf $above $above_net]
  }
  dict for {name entry} $stages {
    lassign $entry leaf above above_net
    set input [[$above findITerm A] getNet]
    puts [format "eco: %s a stage earlier, %s taken out (%s)" $name [$above getName] [$input getName]]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $input
    odb::dbInst_destroy $above
    odb::dbNet_destroy $above_net
  }
  return [dict size $stages]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {$pass == 1} {
  puts "eco: [lift_late_stages 35.0] late clock stages taken out"
  puts "eco: [balance_port_registers 35.0 28.0 clock_port_eco 0] port clock edits"
}

# No clock slew repair here: in run 3 six BUFx12 put on routed leaf nets
# over 50 ps moved their registers' clocks by tens of ps after the repairs
# had been judged (final setup -74.5 ps, hold -57.3 ps). Clock slew is
# repaired in the tree stage (cts.tcl).

# Useful skew at the SRAMs. The clock pins of the SRAMs hang on the
# register tree's leaves after the tree is built, and a leaf near the
# center can clock an SRAM well before the registers that drive its
# address: in run 3, u_base0 was clocked at 544 ps against a register mean
# of 658 ps, and its address missed setup by 36 ps at global route while its
# read paths had 489 ps to spare. An SRAM whose inputs miss setup gets
# delay buffers ahead of its clock pin, one at a time until its inputs
# meet setup with the margin, while its read paths' setup and its inputs'
# hold keep a buffer's delay and the margin. A BUFx4 there adds about
# 28 ps at the slow corner.
proc pin_group_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_sram_clocks {step margin prefix} {
  global srams
  set edits 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
      continue
    }
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
      set direction [get_property $pin direction]
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      } elseif {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
    if {[pin_group_slack $inputs slack_max] >= 0.0} {
      continue
    }
    # The buffers start 2 um outside the SRAM's edge nearest its clock pin
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    set box [$inst getBBox]
    set gap [dbu 2.0]
    set edges [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
    set x [um [expr {int($bx)}]]
    set y [um [expr {int($by)}]]
    # One buffer at a time, the slacks read again after each
    for {set k 0} {$k < 8} {incr k} {
      set in_setup [pin_group_slack $inputs slack_max]
      set in_hold [pin_group_slack $inputs slack_min]
      set out_setup [pin_group_slack $outputs slack_max]
      puts [format "sram skew: %s after %d buffers: inputs setup %.1f hold %.1f ps, read paths setup %.1f ps" \
        $name $k $in_setup $in_hold $out_setup]
      if {$in_setup >= $margin || min($in_hold, $out_setup) < $step + $margin} {
        break
      }
      set buffer ${prefix}_$edits
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins $name/clk]] \
        -location [list $x $y] -buffer_name $buffer -net_name ${prefix}_net_$edits
      incr edits
    }
  }
  return $edits
}
if {$pass == 1} {
  puts "eco: [skew_sram_clocks 30.0 10.0 sram_skew_eco] SRAM clock delay buffers"

  # Setup repair on the routed parasitics, with 10 ps in hand for the new
  # wires. In run 3 the routed cluster missed setup by up to 52 ps on a few
  # dozen endpoints (the idle status, the update writer's state behind
  # upd_valid, two SRAM address buses) after -36 ps at global route.
  repair_timing -setup -setup_margin 10
}

# Last slew and clock slew misses. Run 5's sign-off of the second pass read
# 9 pins over the 320 ps limit at SS (408.6 ps at _29609_/A), on nets that
# the global route's incremental pass had detoured, and one register clock
# pin at 71.0 ps at TT against 60 (u_mbist.fail). Slew is repaired on the
# routed parasitics with 10% in hand, after the incremental route has
# started, so that every net it makes is routed; a register clock pin over
# 70 ps at SS gets a buffer of its own. Setup is then repaired again with
# 5 ps in hand for the new wires.
if {$pass == 3} {
  puts "eco: [repair_clock_pin_slew 70.0 clock_slew_eco] clock slew buffers"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5
}

# New nets of the first pass's hold repair read estimates. In run 11 a
# hold buffer (hold31195) on ivl_ready's fan-out read as a wire of no
# length, 53 um from its load, and took setup from +9.8 ps to -98.2 ps once
# routed.
if {$pass == 1} {
  read_routed_parasitics $spef
  puts "eco: estimates on the new nets"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold repair on the routed parasitics, with 10 ps in hand for the typical
# corner, which lies between the two repaired here, and for the detours of
# the new wires. Each hold buffer keeps 10 ps of setup in hand for the
# rerouted wires (see the tree stage). Scan hops keep 12 ps (see the tree
# stage).
source [file join [file dirname [info script]] .. scan_restitch.tcl]
scan_hold_repair 10 12 -max_buffer_percent 10 -setup_margin 10
puts "eco: pass $pass repaired"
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

# Wires of each net whose pins changed or moved are routed again
set after [net_pins]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
# Cells added, resized or moved, and the nets of their neighbours, whose
# pin access they change
source [file join [file dirname [info script]] .. eco_route.tcl]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict exists $moved $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
set neighbour_nets {}
foreach name [concat [eco_neighbour_nets $block $changed_cells 1.0] [eco_extra_nets $build/${eco_out}_extra_nets.txt]] {
  dict set neighbour_nets $name 1
}
# A clock net is routed again only if its own pins changed or moved. In
# run 3 the neighbours' rerouting took in clock nets too, and a port
# register read 34.9 ps off the mean before the stage and 93.9 ps at
# sign-off.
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
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $moved] moved, [llength $changed_cells] changed, $rerouted nets to route again, $clock_kept neighbouring clock nets kept"
global_connect
global_route -end_incremental
if {$rerouted > 0} {
  eco_detailed_route $block $build/reports/${eco_out}_drc.rpt $build/${eco_out}_extra_nets.txt
}

set open [unrouted_nets wires]
if {[llength $open]} {
  error "eco: [llength $open] nets have no wires: [lrange $open 0 9]"
}

# Save before extraction, which drops the router's patches
global_connect
write_db $build/$eco_out.odb

# Timing on the new extraction, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
read_spef -corner slow $build/$eco_out.spef
read_spef -corner fast $build/$eco_out.spef
puts "eco: after"
# Report the port registers' clock arrivals on the new wires; the limit
# is set out of reach, so nothing is edited
balance_port_registers 1000.0 28.0 clock_port_check 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
