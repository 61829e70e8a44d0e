# Tile pins

# Signal pins on M5, north edge, east end
# The north edge faces the spine and the east end the cluster's center; the
# other copies are mirrored into place. One vertical layer, and a pin pitch of
# whole tracks, let the cluster shift every mirrored copy onto its M5 tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pin_start [expr {ceil(0.4 * $die_width)}]
set pin_layer M5
set pin_tracks 3
set pin_excludes [list -exclude left:* -exclude right:* -exclude bottom:* -exclude top:0-$pin_start]

# Keep pins clear of the M5 strap columns
# A pin above a strap's end would have to leave on M4 inside the margin, so
# each strap's width and a track each side are kept free.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $pin_layer || [$box getDY] < [$box getDX]} {
        continue
      }
      set left [expr {[ord::dbu_to_microns [$box xMin]] - $track_pitch}]
      set right [expr {[ord::dbu_to_microns [$box xMax]] + $track_pitch}]
      if {$right > $pin_start} {
        lappend pin_excludes -exclude top:[format %.3f $left]-[format %.3f $right]
      }
    }
  }
}

place_pins -hor_layers M4 -ver_layers $pin_layer {*}$pin_excludes \
  -min_distance $pin_tracks -min_distance_in_tracks
