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
set tile_lib [dict get [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST) \
  typical [string map {_slow.lib _typical.lib} $::env(TILE_LIB_SLOW)]] $corner]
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
write_timing_model -library_name dda_cluster_${mode}_$corner $build/views/dda_cluster_${mode}_$corner.lib
puts "views: timing model of mode $mode at $corner written"
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_cluster.lef
}
