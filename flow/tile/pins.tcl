# Tile pins

# Signal pins on the north edge, east end
# The north edge faces the spine and the east end the cluster's center; the
# other copies are mirrored into place.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pin_start [expr {ceil(0.4 * $die_width)}]
place_pins -hor_layers M4 -ver_layers {M3 M5} \
  -exclude left:* -exclude right:* -exclude bottom:* \
  -exclude top:0-$pin_start -min_distance 2 -min_distance_in_tracks
