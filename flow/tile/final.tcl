# Tile fill and GDS

source flow/tile/setup.tcl
read_db $build/5_route.odb

# Fill the empty sites with the platform's fill and decap cells
# Each threshold flavor has its own implant, so every row gap needs fill of
# its neighbours' flavor.
set fill_cells {}
foreach vt $vts {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Stream the GDS from the DEF and the kit's cell layouts
# The technology file names the LEFs by absolute path, so the DEF can be
# read from the build folder without losing its vias.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=dda_tile -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
