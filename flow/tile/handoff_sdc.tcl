# Tile constraints of one mode for hand-off, as the timer holds them
#
# VIEW_MODE is func or shift. The port budgets, which follow the tree,
# are written as numbers on the final database, with the driving cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "handoff_sdc: VIEW_MODE is func or shift, not $mode"
}
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_SS_nldm_$release
  }
}
read_db $::env(VIEW_SOURCE)
set ::mode $mode
set ::clock_tree_built 1
read_sdc flow/constraints/dda_tile.sdc
read_spef $build/views/dda_tile_slow.spef
file mkdir $::env(VIEW_OUT)
write_sdc -no_timestamp -digits 3 $::env(VIEW_OUT)/dda_tile_$mode.sdc
puts "handoff: tile constraints of mode $mode written"
