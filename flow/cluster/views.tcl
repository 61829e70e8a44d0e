# Cluster hand-off views: abstract, timing model and constraints
#
# One corner and one mode a session, since a second corner's clock-to-output
# leaks into the first one's model. VIEW_CORNER is slow, typical or fast and
# VIEW_MODE func or shift. With VIEW_SDC set, the session writes the mode's
# constraints as the timer holds them (port budgets resolved to numbers,
# driving cells kept) in place of the model.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "views: VIEW_MODE is func or shift, not $mode"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
# The tile's view with its late and early clock-to-output arcs
set tile_lib [file join [file dirname $::env(TILE_LEF)] dda_tile_${corner}.lib]
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
# The SRAMs have only a typical view, which serves every corner
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $tile_lib
read_db $build/6_final.odb

# The mode's constraints on the routed tree. The timing models are written
# without driving cells, which the model would otherwise count into every
# arc (TIMING_VIEWS, read by the constraints).
set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
# The kit has one extraction rule set, so every corner reads the same file
read_spef $build/6_final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef

file mkdir $build/views
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC)} {
  write_sdc -no_timestamp -digits 3 $build/views/dda_cluster_$mode.sdc
  puts "views: constraints of mode $mode written"
  exit
}
set view_file $build/views/dda_cluster_${mode}_$corner.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_cluster.lef
}
source flow/timing_views.tcl

# The model at each slew of both clock pins, merged below into one whose
# clock tables take the clock pin's slew as an index, as in the tile's
# views (view_merge_clock_slews in flow/timing_views.tcl)
set clock_slews {5 20 40 80}
set clock_ports [get_ports {clk pclk}]
set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  set model_file $build/views/dda_cluster_${mode}_${corner}_clock$clock_slew.lib
  write_timing_model -library_name dda_cluster_${mode}_$corner $model_file
  lappend models [view_read $model_file]
  file delete $model_file
}
puts "views: timing models of mode $mode at $corner written at clock slews [join $clock_slews {, }] ps"

# Each input's setup and hold constraint timed again with the derates, as
# in the tile's views (flow/timing_views.tcl), against the clock that the
# constraints give the input. The session's constraints change here, which
# the steps below do not read.
set input_clocks [view_input_clocks]

# Take the 1.0 ns bound off the resets. write_timing_model reads no max
# delay and holds each synchronizer's own setup check, which the timer then
# times in its place.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]

# Time hold and setup at four input slews (1/16 to 1) up to the slowest
# edge that the specified BUFx4_ASAP7_75t_R input driver gives at a
# cluster input, rounded up (110, 69 and 45 ps at upd_data[95] in run 10),
# at each clock slew
set input_limit [dict get {slow 115 typical 70 fast 50} $corner]
set input_slews [lmap part {0.0625 0.25 0.5 1} {expr {$input_limit * $part}}]
set raised_models {}
set hold_tables {}
set setup_tables {}
foreach clock_slew $clock_slews model $models {
  set_input_transition $clock_slew $clock_ports
  set checks [view_input_checks $input_clocks $input_slews $input_slews]
  lappend hold_tables $::view_hold_table
  lappend setup_tables $::view_setup_table
  lassign [view_raise_checks $model $checks] lines raised rise rise_pin
  lappend raised_models $lines
  puts [format "views: clock at %s ps: %d input constraints timed, %d raised, by up to %.1f ps (%s) at %s, mode %s" \
    $clock_slew [dict size $checks] $raised $rise $rise_pin $corner $mode]
}

# Early and late clock-to-output, as in the tile's views
# (flow/timing_views.tcl): each output's arc from clk or pclk is given twice,
# with the late path and the early one, so that a top reads setup on the
# first and hold on the second at every corner.
set split_models {}
set wide {}
foreach clock_slew $clock_slews lines $raised_models {
  set_input_transition $clock_slew $clock_ports
  view_gaps $lines
  lassign [view_early_late [view_walk $lines] {clk pclk}] out doubled
  lappend split_models $out
  set wide [lsort -unique [concat $wide [dict keys $::view_wide]]]
  puts [format "views: clock at %s ps: %d outputs carry a late and an early clock-to-output arc at %s, early by up to %.1f ps (%s)" \
    $clock_slew $doubled $corner $::view_worst $::view_worst_pin]
}
puts "views: outputs early by more than 20 ps: $wide"
lassign [view_merge_clock_slews $clock_slews $split_models $input_slews $hold_tables \
  $input_slews $setup_tables {clk pclk}] lines expanded
view_write $view_file $lines
puts [format "views: %d tables take the clock's slew (%s ps), hold and setup the input's (%s ps) at %s, mode %s" \
  $expanded [join $clock_slews {, }] [join $input_slews {, }] $corner $mode]
