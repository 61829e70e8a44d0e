# Cluster timer session, as the sign-off sets it up
#
# Sourced by the report scripts that time the final cluster. Reads one
# corner's views, the database, its parasitics and the mode's constraints
# from CLUSTER_DB, CLUSTER_SPEF, CLUSTER_SDC, TILE_LIB, CORNER and MODE;
# SEQ_LIB_DIR, if set, names the folder of the sequential views to read in
# place of the kit's (the sign-off reads its own copy, whose clock gates
# carry no `when` on their checks). Stops the session on a missing input.

proc cluster_timer_session {script} {
  foreach name {CLUSTER_DB CLUSTER_SPEF CLUSTER_SDC TILE_LIB CORNER MODE} {
    if {![info exists ::env($name)]} {
      puts "$script: $name is not set"
      exit 1
    }
  }
  set corner $::env(CORNER)
  set mode $::env(MODE)
  if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    puts "$script: CORNER is SS, TT or FF and MODE func or shift, not $corner $mode"
    exit 1
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  set seq_dir $platform/lib/NLDM
  if {[info exists ::env(SEQ_LIB_DIR)] && $::env(SEQ_LIB_DIR) ne ""} {
    set seq_dir $::env(SEQ_LIB_DIR)
  }
  set libraries {}
  foreach vt {R L} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
      lassign [split $group _] name release
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$release
    }
    lappend libraries $seq_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    lappend libraries $platform/lib/NLDM/$sram.lib
  }
  lappend libraries $::env(TILE_LIB)
  foreach file [concat $libraries [list $::env(CLUSTER_DB) $::env(CLUSTER_SPEF) $::env(CLUSTER_SDC)]] {
    if {![file isfile $file]} {
      puts "$script: missing $file"
      exit 1
    }
  }

  # Read the corner's views and the database
  source $platform/liberty_suppressions.tcl
  foreach file $libraries {
    read_liberty $file
  }
  read_db $::env(CLUSTER_DB)

  # Parasitics, constraints, and the parasitics again
  # The port budgets ask for clock arrivals while the constraints are read,
  # after which the timer keeps the nets' reduced models and the output
  # loads would not reach them; the sign-off reads the parasitics twice too.
  cluster_timer_parasitics $::env(CLUSTER_SPEF)
  set ::mode $mode
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(CLUSTER_SDC)]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  cluster_timer_parasitics $::env(CLUSTER_SPEF)
}

# Read a SPEF file with the hierarchy divider that it names
proc cluster_timer_parasitics {file} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}
