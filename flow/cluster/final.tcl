# Cluster fill, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
load_routed_stage $build/5_6_eco.odb

# Fill the empty sites. Each threshold flavor has its own implant, so every
# row gap needs fill of its neighbours' flavor.
set fill_cells {}
foreach vt $vts {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# A net named like a cell cannot stand in the Verilog netlist, and the SPEF
# reader drops its parasitics
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "final: net [$net getName] shares its name with a cell"
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Parasitics for each corner. The kit has one rule set, so both files hold
# the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
  read_spef -corner $corner $build/6_final_$corner.spef
}

# Final timing in the flow's mode, both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/6_final_hold.txt
