# Cluster flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(CLUSTER_BUILD)
set vts {L R}
set srams {fakeram_256x64 fakeram7_128x64 fakeram_256x128}

# Technology, cells, SRAMs and the tile abstract
proc read_physical_views {} {
  global platform vts srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $::env(TILE_LEF)
}

# Standard cells, SRAMs and the tile at the slow corner
proc read_slow_views {} {
  global platform vts srams
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TILE_LIB_SLOW)
}

# Database, views, constraints and wire parasitics of a stage
proc load_stage {odb} {
  global platform dont_use
  read_db $odb
  read_slow_views
  read_sdc $::env(CLUSTER_SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Cells, SRAMs and the tile at the slow and fast corners. The SRAMs have
# only a typical view, which serves both corners with its doubled derate.
proc read_corner_views {} {
  global platform vts srams
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach {corner kit_corner tile_lib} [list slow SS $::env(TILE_LIB_SLOW) fast FF $::env(TILE_LIB_FAST)] {
    foreach vt $vts {
      foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] name release
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
    read_liberty -corner $corner $tile_lib
  }
}

# Wire parasitics for estimates
proc cluster_wire_rc {} {
  global platform
  source $platform/setRC.tcl
  # Clock wires run on M5, which the platform's clock estimate overstates
  set_wire_rc -clock -layer M5
  # The platform gives the supply-only M8 and M9 no resistance; these are
  # the extraction rules' figures
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Routing layers: the tiles own M7 over themselves, and the top routes
# signals on M2 to M7 and its clock on M4 to M6
proc cluster_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M6
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Cells kept from repair
# The platform bars the small and fractional drives; flops with no scan twin
# and the SDF and ICG cells are placed only by the scan and clock gate steps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Database of a later stage with both corners and the flow's constraints
# after the clock tree
proc load_routed_stage {odb} {
  global dont_use
  read_corner_views
  read_db $odb
  set ::mode flow
  set ::clock_tree_built 1
  read_sdc $::env(CLUSTER_SDC)
  cluster_wire_rc
  cluster_routing_layers
  set_dont_use $dont_use
}

# Instances of a master, in name order
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
