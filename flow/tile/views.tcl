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

source flow/timing_views.tcl

# The model at each clock slew of CLOCK_SLEWS, merged below into one whose
# clock tables take the clock pin's slew as an index (view_merge_clock_slews
# in flow/timing_views.tcl); the cluster's tree gave the tiles' clock pins
# 24 to 27 ps at SS in run 11. Views of a placed tile, which serve only
# the cluster's early checks (CI), take two clock slews and two input
# slews, the ends of the ranges below, to keep CI short.
set routed [regexp {/[56]_[a-z]+\.odb$} $::env(VIEW_SOURCE)]
set clock_slews [expr {$routed ? {5 20 40 80} : {5 80}}]
set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  set model_file $build/views/dda_tile_${corner}_clock$clock_slew.lib
  write_timing_model -library_name dda_tile_$corner $model_file
  lappend models [view_read $model_file]
  file delete $model_file
}

# Each input's setup and hold constraint timed again with the derates, at
# four input slews up to the limit's (1/16 to 1), at each clock slew; the
# model's value is raised to the timed one where it is smaller, for hold
# at the fastest edge and for setup at the limit's slew
# (flow/timing_views.tcl). The session's constraints change here (inputs
# at the clock's edge, no uncertainty), which the steps below do not read.
set input_slews [lmap part [expr {$routed ? {0.0625 0.25 0.5 1} : {0.0625 1}}] {expr {$pin_slew * $part}}]
set raised_models {}
set hold_tables {}
set setup_tables {}
foreach clock_slew $clock_slews model $models {
  set_input_transition $clock_slew [get_ports clk]
  set checks [view_input_checks clk $input_slews $input_slews]
  lappend hold_tables $::view_hold_table
  lappend setup_tables $::view_setup_table
  lassign [view_raise_checks $model $checks] lines raised rise rise_pin
  lappend raised_models $lines
  puts [format "views: clock at %s ps: %d input constraints timed, %d raised, by up to %.1f ps (%s) at %s" \
    $clock_slew [dict size $checks] $raised $rise $rise_pin $corner]
}

# Give each output a late and an early clock-to-output arc
# (flow/timing_views.tcl), at each clock slew. The cluster's layout flow,
# its sign-off and the hand-off all read this one view.
set split_models {}
foreach clock_slew $clock_slews lines $raised_models {
  set_input_transition $clock_slew [get_ports clk]
  view_gaps $lines
  lassign [view_early_late [view_walk $lines] clk] out doubled
  lappend split_models $out
  puts [format "views: clock at %s ps: %d outputs carry a late and an early clock-to-output arc at %s, early by up to %.1f ps (%s)" \
    $clock_slew $doubled $corner $::view_worst $::view_worst_pin]
}
lassign [view_merge_clock_slews $clock_slews $split_models $input_slews $hold_tables \
  $input_slews $setup_tables clk] lines expanded
set view_file $build/views/dda_tile_$corner.lib
view_write $view_file $lines
puts [format "views: %d tables take the clock's slew (%s ps), hold and setup the input's (%s ps) at %s" \
  $expanded [join $clock_slews {, }] [join $input_slews {, }] $corner]

# Give each data input the slew that its constraint tables end at as its limit,
# so that the cluster's repair and sign-off hold the top to it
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

