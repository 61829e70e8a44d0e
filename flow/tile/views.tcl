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

# Each input's setup and hold constraint timed again with the derates, hold
# at a 5 ps edge and setup at the limit's slew, and the model's raised to
# it where it is smaller (flow/timing_views.tcl). The session's constraints
# change here (inputs at the clock's edge, no uncertainty), which the steps
# below do not read.
source flow/timing_views.tcl
set view_file $build/views/dda_tile_$corner.lib
set checks [view_input_checks clk 5 $pin_slew]
lassign [view_raise_checks [view_read $view_file] $checks] lines raised rise rise_pin
view_write $view_file $lines
puts [format "views: %d input constraints timed, %d raised, by up to %.1f ps (%s) at %s" \
  [dict size $checks] $raised $rise $rise_pin $corner]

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

# Give each output a late and an early clock-to-output arc
# (flow/timing_views.tcl). The cluster's layout flow, its sign-off and the
# hand-off all read this one view.
set lines [view_read $view_file]
view_gaps $lines
lassign [view_early_late [view_walk $lines] clk] out doubled
view_write $view_file $out
puts [format "views: %d outputs carry a late and an early clock-to-output arc at %s, early by up to %.1f ps (%s)" \
  $doubled $corner $::view_worst $::view_worst_pin]
