# Cluster floorplan

source [file join [file dirname [info script]] common.tcl]
read_physical_views
read_verilog $build/synth.v
link_design dda_cluster
set block [ord::get_db_block]

# Scan flops in place of the plain flops, by the tile's swap script
source [file join [file dirname [info script]] .. tile scan_swap.tcl]

# Row and site pitch
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [um [$site getWidth]]
set row_h [um [$site getHeight]]

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_near {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Tile size from its abstract
set tiles [insts_of dda_tile]
if {[llength $tiles] != 8} {
  error "expected 8 dda_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_w [um [$tile_master getWidth]]
set tile_h [um [$tile_master getHeight]]

# Spine between the tile rows. About 1,090 signals run in it next to the
# center on M2, M4 and M6, which give 58.6 tracks per um, so 36 um are 69%
# full. 134 rows are 36.18 um.
set spine_h [expr {134 * $row_h}]

# Die of two tile rows and the spine, held at 5:1
set die_h [snap_up [expr {2 * $tile_h + $spine_h}] $row_h]
set die_w [snap_near [expr {5 * $die_h}] $site_w]
# Rows stop two rows short of the north and south edges, where the rails'
# vias would cross the die boundary
set core_inset [expr {2 * $row_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0 $core_inset $die_w [expr {$die_h - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um" \
  $die_w $die_h $tile_w $tile_h [expr {$die_h - 2 * $tile_h}]]

# Lower left corner of an instance, after its orientation
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
}

# Track grid of a routing layer along its crossing axis
proc track_pitch_offset {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [list [um $step] [um $origin] [$layer getDirection]]
}

# Layer and box of each signal pin of an instance
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    lappend pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

# Distance of a pin center past the last track below it
proc track_offset {pin} {
  lassign $pin layer xl yl xh yh
  lassign [track_pitch_offset $layer] pitch origin direction
  if {$direction eq "VERTICAL"} {
    set center [um [expr {($xl + $xh) / 2}]]
  } else {
    set center [um [expr {($yl + $yh) / 2}]]
  }
  set offset [expr {fmod($center - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  if {$pitch - $offset < 0.0005} {
    set offset 0.0
  }
  return [list $offset $pitch $direction]
}

# Shift an instance so that the pins on its most used signal layer lie on
# that layer's tracks. Vertical-layer pins move the instance along x toward
# toward_x; horizontal-layer pins move it along y in whole rows. Pins left
# off track on other layers are reported.
proc put_pins_on_track {inst toward_x} {
  global row_h
  set count [dict create]
  foreach pin [signal_pins $inst] {
    dict incr count [lindex $pin 0]
  }
  set layer [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  foreach pin [signal_pins $inst] {
    if {[lindex $pin 0] eq $layer} {
      break
    }
  }
  lassign [track_offset $pin] offset pitch direction
  lassign [$inst getLocation] x y
  if {$direction eq "VERTICAL"} {
    if {$offset > 0.0005 && $toward_x > [um $x]} {
      set offset [expr {$offset - $pitch}]
    }
    $inst setLocation [expr {$x - [dbu $offset]}] $y
  } else {
    set moved 0
    for {set k 0} {$k < 64 && !$moved} {incr k} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $k * $row_h}]
        set shifted [lreplace $pin 2 2 [expr {[lindex $pin 2] + [dbu $shift]}]]
        set shifted [lreplace $shifted 4 4 [expr {[lindex $pin 4] + [dbu $shift]}]]
        if {[lindex [track_offset $shifted] 0] < 0.0005} {
          $inst setLocation $x [expr {$y + [dbu $shift]}]
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      error "no row-grid position puts [$inst getName] on $layer tracks"
    }
  }
  set off_track 0
  foreach pin [signal_pins $inst] {
    if {[lindex [track_offset $pin] 0] > 0.0005} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    puts "warning: [$inst getName] has $off_track signal pins off track"
  }
}

# Tile positions. Tiles 0 to 3 form the west half and 4 to 7 the east half,
# columns from west to east, even tiles in the south row. North tiles are
# mirrored about x and east tiles about y, so every port edge faces the spine
# and the port end faces the center.
set channel [snap_near 12.0 $site_w]
set column_x [list 0 \
  [expr {$tile_w + $channel}] \
  [expr {$die_w - 2 * $tile_w - $channel}] \
  [expr {$die_w - $tile_w}]]
set row_y [list 0 [expr {$die_h - $tile_h}]]
set orient_of {R0 MX MY R180}
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set east [expr {$column >= 2}]
  set orient [lindex $orient_of [expr {2 * $east + $row}]]
  place_at $inst [lindex $column_x $column] [lindex $row_y $row] $orient
  put_pins_on_track $inst [expr {$die_w / 2}]
  $inst setPlacementStatus FIRM
}

# No top signal crosses a tile. The tile routes M1 to M6 itself and its
# abstract blocks them; M7 holds only its supply straps, so where the
# abstract leaves M7 open, a routing blockage closes it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_closed 0
foreach obstruction [$tile_master getObstructions] {
  if {[$obstruction getTechLayer] eq $m7
      && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
      && [$obstruction xMax] >= [$tile_master getWidth]
      && [$obstruction yMax] >= [$tile_master getHeight]} {
    set m7_closed 1
  }
}
if {!$m7_closed} {
  foreach inst $tiles {
    lassign [inst_box $inst] xl yl xh yh
    odb::dbObstruction_create $block $m7 $xl $yl $xh $yh
  }
  puts "M7 blocked over the tiles"
}

# Center between the inner tile columns, plus a channel at each side
set center_x0 [expr {2 * $tile_w + 2 * $channel}]
set center_x1 [expr {$die_w - $center_x0}]
set center_w [expr {$center_x1 - $center_x0}]

# SRAM columns across the center, west to east: pool 0 and 1, the brick
# bitmap banks each stacked on its base bank, pool 2 and 3. Each pair faces
# a shared pin channel (the west one mirrored so its M4 pins face east), and
# pairs stand back to back. A pin channel has 10 um for hold buffers at each
# pin edge and 10 um of bank logic between them.
set pools [insts_of fakeram_256x128]
set bricks [insts_of fakeram_256x64]
set bases [insts_of fakeram7_128x64]
if {[llength $pools] != 4 || [llength $bricks] != 2 || [llength $bases] != 2} {
  error "expected 4 pool, 2 brick and 2 base SRAMs"
}
set sram_w [um [[[lindex $pools 0] getMaster] getWidth]]
set pool_h [um [[[lindex $pools 0] getMaster] getHeight]]
set brick_h [um [[[lindex $bricks 0] getMaster] getHeight]]
set base_h [um [[[lindex $bases 0] getMaster] getHeight]]
set hold_zone 10.0
set pin_channel [expr {2 * $hold_zone + 10.0}]
set halo 2.0
set back_gap [expr {2 * $halo}]
set edge_w [expr {($center_w - 6 * $sram_w - 3 * $pin_channel - 2 * $back_gap) / 2}]
if {$edge_w < 20.0} {
  error [format "center %.1f um leaves %.1f um at its edges" $center_w $edge_w]
}
puts [format "center %.3f um from x %.3f, SRAM pairs between %.3f um edge strips" \
  $center_w $center_x0 $edge_w]

# Columns vertically centered on the spine
set spine_y [expr {$die_h / 2}]
set stack_gap [expr {2 * $halo}]
set base_y [expr {$spine_y - ($brick_h + $stack_gap + $base_h) / 2}]
set brick_y [expr {$base_y + $base_h + $stack_gap}]
set pool_y [expr {$spine_y - $pool_h / 2}]

set x [expr {$center_x0 + $edge_w}]
set sram_places {}
foreach pair [list \
    [list [list [lindex $pools 0]] [list [lindex $pools 1]]] \
    [list [list [lindex $bricks 0] [lindex $bases 0]] [list [lindex $bricks 1] [lindex $bases 1]]] \
    [list [list [lindex $pools 2]] [list [lindex $pools 3]]]] {
  lassign $pair west east
  lappend sram_places [list $west $x MY]
  set x [expr {$x + $sram_w + $pin_channel}]
  lappend sram_places [list $east $x R0]
  set x [expr {$x + $sram_w + $back_gap}]
}
set pin_edges {}
foreach place $sram_places {
  lassign $place column cx orient
  foreach inst $column {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { set cy $pool_y }
      fakeram_256x64 { set cy $brick_y }
      fakeram7_128x64 { set cy $base_y }
    }
    place_at $inst [snap_near $cx $site_w] [snap_near $cy $row_h] $orient
    put_pins_on_track $inst $cx
    $inst setPlacementStatus FIRM
    lassign [inst_box $inst] xl yl xh yh
    if {$orient eq "MY"} {
      lappend pin_edges [list $xh [expr {$xh + [dbu $hold_zone]}] $yl $yh]
    } else {
      lappend pin_edges [list [expr {$xl - [dbu $hold_zone]}] $xl $yl $yh]
    }
    puts [format "%-24s %-16s %s at %.3f %.3f" [$inst getName] \
      [[$inst getMaster] getName] $orient [um $xl] [um $yl]]
  }
}

# Hold buffer zones at the SRAM pin edges. Soft blockages keep global
# placement out of them and leave them to hold repair at the macro pins.
foreach edge $pin_edges {
  lassign $edge xl xh yl yh
  set blockage [odb::dbBlockage_create $block $xl $yl $xh $yh]
  $blockage setSoft
}

# Rows and taps; no rows in the halos around tiles and SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

foreach inst $tiles {
  lassign [inst_box $inst] xl yl xh yh
  puts [format "%-20s %-5s at %.3f %.3f" [$inst getName] [$inst getOrient] [um $xl] [um $yl]]
}
report_design_area
write_db $build/2_1_floorplan.odb
