# Cluster pin placement

source [file join [file dirname [info script]] common.tcl]
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]

# Spine between the tile rows, SRAM columns in the center
set tile_h [um [[[lindex [insts_of dda_tile] 0] getMaster] getHeight]]
set center_x0 $die_w
set center_x1 0
foreach inst [concat [insts_of fakeram_256x128] [insts_of fakeram_256x64] [insts_of fakeram7_128x64]] {
  lassign [inst_box $inst] xl yl xh yh
  set center_x0 [expr {min($center_x0, [um $xl])}]
  set center_x1 [expr {max($center_x1, [um $xh])}]
}
set spine_y0 $tile_h
set spine_y1 [expr {$die_h - $tile_h}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Spread a bus evenly over an edge span, bit order west to east, each pin
# on an M5 track
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [um [lindex $m5_tracks 0]]
set m5_pitch [um [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
proc spread_pins {names x0 x1 y} {
  global m5_pitch m5_origin
  set step [expr {($x1 - $x0) / [llength $names]}]
  set k 0
  foreach name [lsort -dictionary $names] {
    set x [expr {$x0 + ($k + 0.5) * $step}]
    set x [expr {$m5_origin + round(($x - $m5_origin) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4}
    incr k
  }
  puts [format "%d pins from %.1f to %.1f um, %.2f um apart" [llength $names] $x0 $x1 $step]
}

# Rays on the north edge above the SRAM columns
spread_pins [ports {ray_*}] $center_x0 $center_x1 $die_h

# Intervals and updates on the south edge, either side of the clock and
# core reset at the middle
set middle [expr {$die_w / 2}]
spread_pins [ports {ivl_*}] $center_x0 [expr {$middle - 2.0}] 0
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.4}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] 0] -pin_size {0.024 0.4}
spread_pins [ports {upd_*}] [expr {$middle + 3.0}] $center_x1 0

# APB, its clock and reset, and test ports on the west edge of the spine
set_io_pin_constraint -pin_names [ports {apb_* pclk presetn test_mode scan_*}] \
  -region left:[format "%.3f-%.3f" $spine_y0 $spine_y1]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_2_pins.odb
