# Tile session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set sdc_file flow/constraints/dda_tile.sdc
set threads 8
set_thread_count $threads

# Libraries for the slow and fast corners
set vts {L R SL}
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt $vts {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
}

# Technology and cell abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept from repair
# The platform bars the small and fractional drives; flops with no scan twin
# and the SDF and ICG cells are placed only by the scan and clock gate steps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signal routing stays on M2 to M6, since M7 carries the supply straps
proc tile_routing_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.2
}

# Parasitics estimate
proc tile_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Clock wires run on M5, which the platform's clock estimate overstates
  set_wire_rc -clock -layer M5
}

# Hold repair at both corners
# Paths between registers keep 10 ps. In a trial with 5 ps throughout, one
# read 5.7 ps at the tree stage and 2.4 ps on the routed extraction
# (u_step/record[30] to u_merger/g_entry[3].value[30]). Scan hops take
# 5 ps. The inputs keep 15 ps: with 5 ps, disp_data[66] to disp_data_q[66]
# read -9.6 ps once routed on the gated step unit's layout, and the ECO's
# threshold swaps took it to -6.5 ps only. The kit's hold cells are freed
# for the repair alone, as in scan_hold_repair (flow/scan_restitch.tcl).
proc tile_hold_repair {} {
  set hold_cells [get_lib_cells -quiet {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  if {![llength $hold_cells]} {
    error "tile_hold_repair: no HB*xp67 hold cell is loaded"
  }
  unset_dont_use $hold_cells
  set scan_pins [get_pins -hierarchical */SI]
  set inputs [all_inputs -no_clocks]
  set registers [all_registers]
  set_false_path -hold -to $scan_pins
  set_false_path -hold -from $registers
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
  unset_path_exceptions -hold -from $registers
  set_false_path -hold -from $inputs
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  unset_path_exceptions -hold -to $scan_pins
  unset_path_exceptions -hold -from $inputs
  repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  set_dont_use $hold_cells
}
