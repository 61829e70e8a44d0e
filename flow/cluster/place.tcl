# Cluster placement

source [file join [file dirname [info script]] common.tcl]
# The flow's own mode: func timing with scan_en and test_mode free. In func
# mode scan_en is a constant, which repair_design passes over, and the
# routed cluster of e5af835 had scan_en unbuffered on 8,550 SE pins
# (929 ns of slew at sign-off).
set ::mode flow
load_stage $build/2_3_pdn.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
buffer_ports -inputs -outputs

# Each half's dispatch register stands in the spine between that half's two
# tile columns (specification, Floorplan), so that neither the wire from
# the dispatch logic nor the one on to the farther column is longer than
# about one column. Its flops and clock gate are set down in rows in a box
# there and held while global placement places the rest around them, then
# freed for legalization. (An inclusive region for them made global
# placement diverge, GPL-0305.)
set block [ord::get_db_block]
set row_height [dbu 0.27]
set held {}
foreach {half names} {west {u_tile0 u_tile1 u_tile2 u_tile3} east {u_tile4 u_tile5 u_tile6 u_tile7}} {
  set columns {}
  set spine_lo 0
  set spine_hi [[$block getDieArea] yMax]
  set die_mid [expr {$spine_hi / 2}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "place: no $name"
    }
    lassign [inst_box $inst] xl yl xh yh
    dict set columns $xl $xh
    if {$yh < $die_mid} {
      set spine_lo [expr {max($spine_lo, $yh)}]
    } else {
      set spine_hi [expr {min($spine_hi, $yl)}]
    }
  }
  set starts [lsort -integer [dict keys $columns]]
  if {[llength $starts] != 2} {
    error "place: the $half half's tiles stand in [llength $starts] columns, not 2"
  }
  set gap_lo [dict get $columns [lindex $starts 0]]
  set gap_hi [lindex $starts 1]
  set middle [expr {($gap_lo + $gap_hi) / 2}]
  set x0 [expr {$middle - [dbu 20]}]
  set x1 [expr {$middle + [dbu 20]}]
  set y0 [expr {(($spine_lo + [dbu 4]) / $row_height + 1) * $row_height}]
  set y1 [expr {$spine_hi - [dbu 4]}]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_dispatch.u_bus_${half}\[./\]*" [$inst getName]]
        || [string match "u_dispatch.u_bus_${half}_reset*" [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
    }
  }
  if {[llength $members] < 200} {
    error "place: only [llength $members] cells of the $half dispatch register"
  }
  # Synthesis merges each flop's synchronous reset into the gate at its D
  # pin. Left free, that gate sits beside the dispatch logic, and the reset
  # from the register's own reset stage runs to it and back (-177 ps at
  # placement): it joins its flop, so that the long wire carries only data.
  set flops {}
  foreach entry $members {
    set d [[lindex $entry 1] findITerm D]
    if {$d ne "NULL"} {
      lappend flops [lindex $entry 1]
    }
  }
  foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock]
          && [$driver getPlacementStatus] ne "FIRM"
          && ![string match "u_dispatch.u_bus_${half}*" [$driver getName]]} {
        lappend members [list [$driver getName] $driver]
      }
    }
  }
  set members [lsort -unique -index 0 $members]
  # Rows at about half density, centered in the spine
  set gap [dbu 0.756]
  set rows 1
  set x $x0
  foreach entry $members {
    set width [[[lindex $entry 1] getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      incr rows
    }
    set x [expr {$x + $width + $gap}]
  }
  set y [expr {(($y0 + $y1 - $rows * $row_height) / 2 / $row_height) * $row_height}]
  if {$y < $y0} {
    error "place: the $half dispatch register does not fit its box"
  }
  set y_start $y
  set x $x0
  foreach entry [lsort -index 0 $members] {
    set inst [lindex $entry 1]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    if {$y + $row_height > $y1} {
      error "place: the $half dispatch register does not fit its box"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + $width + $gap}]
  }
  puts [format "dispatch register %s: %d cells set down in %.1f-%.1f x %.1f-%.1f um" $half \
    [llength $members] [um $x0] [um $x1] [um $y_start] [um [expr {$y + $row_height}]]]
}

# Global placement around the fixed tiles and SRAMs. The placer's
# routability mode spreads each net's demand over its bounding box, which
# here mostly lies over tiles that the top cannot route across, so it is
# left off and congestion is judged by the global route instead.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Free the dispatch registers for legalization
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The top's four scan chains, stitched by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Slew, capacitance and long wires
estimate_parasitics -placement
repair_design

# Setup with ideal clocks. repair_design buffers the center's reset for slew
# alone, seven levels deep (-457 ps at e0332ed); the tree stage repairs
# again with propagated clocks.
repair_timing -setup -setup_margin 0

# Legal rows
detailed_placement
check_placement -verbose
write_db $build/3_place.odb

# Cell area over the rows outside the tiles and SRAMs
set block [ord::get_db_block]
set cell_area 0
set cells 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
puts [format "placed cells %d, cell area %.0f um2, %.1f%% of the %.0f um2 outside the macros" \
  $cells $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]

# Timing at the slow corner, wires estimated from placement
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
