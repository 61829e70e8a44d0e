# Tile abstract and timing view

# One corner a session, since a second corner's clock-to-output leaks into
# the first one's model
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
read_db $::env(VIEW_SOURCE)

# Constraints without driving cells; clocks are ideal until the tree is built
set ::mode view
set ::clock_tree_built [regexp {/[456]_[a-z_]+\.odb$} $::env(VIEW_SOURCE)]
read_sdc flow/constraints/dda_tile.sdc
# Parasitics: extracted once routed, else estimated from placement
source $platform/setRC.tcl
if {[regexp {/[56]_[a-z]+\.odb$} $::env(VIEW_SOURCE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/views/dda_tile_$corner.spef
  read_spef $build/views/dda_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name dda_tile_$corner $build/views/dda_tile_$corner.lib

# Give each data input the slew that its constraints were taken at as its
# limit, so that the cluster's repair and sign-off hold the top to it
set view_file $build/views/dda_tile_$corner.lib
set handle [open $view_file]
set text [read $handle]
close $handle
set limited 0
set out {}
set pin ""
foreach line [split $text \n] {
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  lappend out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {clk VDD VSS}} {
    lappend out "${indent}max_transition : $pin_slew;"
    incr limited
  }
}
set handle [open $view_file w]
puts -nonewline $handle [join $out \n]
close $handle
puts "views: $limited inputs limited to $pin_slew ps at $corner"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_tile.lef
}

# Early and late clock-to-output (flow/timing_views.tcl). Two views are
# written at each corner:
# - dda_tile_CORNER.lib, the layout views that the cluster's flow reads,
#   carry one arc an output: the late path at the slow corner, where setup
#   binds, and the early path at the fast and typical ones, where hold does.
# - dda_tile_CORNER_early_late.lib, the views of the cluster's sign-off,
#   its hand-off models and the tile's hand-off, carry both.
source flow/timing_views.tcl
set lines [view_read $view_file]
view_gaps $lines
set walk [view_walk $lines]
if {$corner in {fast typical}} {
  lassign [view_one_arc $walk clk] out lowered
  view_write $view_file $out
  puts [format "views: %d clock-to-output tables take the early path at %s, lowered by up to %.1f ps" \
    $lowered $corner $::view_worst]
}
set early_late_file $build/views/dda_tile_${corner}_early_late.lib
lassign [view_early_late $walk clk] out doubled
view_write $early_late_file $out
puts [format "views: %d outputs carry a late and an early clock-to-output arc at %s in %s, early by up to %.1f ps (%s)" \
  $doubled $corner $early_late_file $::view_worst $::view_worst_pin]
