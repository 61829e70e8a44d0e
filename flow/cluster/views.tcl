# Cluster abstract and timing view

# One corner a session, since a second corner's clock-to-output leaks into
# the first one's model
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set tile_lib [dict get [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)] $corner]
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $tile_lib
read_db $build/6_final.odb

# Functional constraints without driving cells, on the routed tree
set ::mode func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
read_spef $build/6_final_$corner.spef

file mkdir $build/views
write_timing_model -library_name dda_cluster_$corner $build/views/dda_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_cluster.lef
}
