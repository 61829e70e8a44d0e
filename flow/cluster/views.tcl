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
write_timing_model -library_name dda_cluster_${mode}_$corner $view_file
puts "views: timing model of mode $mode at $corner written"
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_cluster.lef
}

# Each input's setup and hold constraint timed again with the derates, as
# in the tile's views (flow/timing_views.tcl), against the clock that the
# constraints give the input. The session's constraints change here, which
# the steps below do not read.
source flow/timing_views.tcl
set input_clocks [view_input_clocks]

# Take the 1.0 ns bound off the resets. write_timing_model reads no max
# delay and holds each synchronizer's own setup check, which the timer then
# times in its place.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]

# Time hold at a 5 ps edge and setup at the slowest edge that the
# specified BUFx4_ASAP7_75t_R input driver gives at a cluster input, rounded
# up (110, 69 and 45 ps at upd_data[95] in run 10)
set setup_slew [dict get {slow 115 typical 70 fast 50} $corner]
set checks [view_input_checks $input_clocks 5 $setup_slew]
lassign [view_raise_checks [view_read $view_file] $checks] lines raised rise rise_pin
view_write $view_file $lines
puts [format "views: %d input constraints timed, %d raised, by up to %.1f ps (%s) at %s, mode %s" \
  [dict size $checks] $raised $rise $rise_pin $corner $mode]

# Early and late clock-to-output, as in the tile's views
# (flow/timing_views.tcl): each output's arc from clk or pclk is given twice,
# with the late path and the early one, so that a top reads setup on the
# first and hold on the second at every corner.
set lines [view_read $view_file]
view_gaps $lines
lassign [view_early_late [view_walk $lines] {clk pclk}] out doubled
view_write $view_file $out
puts [format "views: %d outputs carry a late and an early clock-to-output arc at %s, early by up to %.1f ps (%s)" \
  $doubled $corner $::view_worst $::view_worst_pin]
puts "views: outputs early by more than 20 ps: [lsort [dict keys $::view_wide]]"
