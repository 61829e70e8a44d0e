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
  global platform
  read_db $odb
  read_slow_views
  read_sdc $::env(CLUSTER_SDC)
  source $platform/setRC.tcl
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
