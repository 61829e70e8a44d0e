# Clock arrivals at the registers behind the cluster's hold buffers, at FF.
# A report, not a check: it judges nothing.
#
#   CLUSTER_BUILD=build/dda_cluster CLUSTER_SDC=flow/constraints/dda_cluster.sdc \
#   TILE_LEF=build/dda_tile/views/dda_tile.lef \
#   TILE_LIB_SLOW=build/dda_tile/views/dda_tile_slow.lib \
#   TILE_LIB_FAST=build/dda_tile/views/dda_tile_fast.lib \
#   openroad -exit -no_init -threads 1 scripts/hold_skew.tcl
#
# For each register pin that a hold buffer (a cell named hold*) drives, the
# worst hold path at FF in mode func on the final database and its
# parasitics: where it starts (a port, a tile output, a register), the
# early clock arrival at the launching clock pin (the tile's clk pin for a
# tile output, whose own tree lies inside its timing model) and the late
# arrival at the capturing register. Writes hold_skew.tsv beside the
# database and prints the median of each class.

source [file join [file dirname [info script]] .. flow cluster common.tcl]
set database $build/6_final.odb
set parasitics $build/6_final_fast.spef
foreach file [list $database $parasitics $::env(TILE_LIB_FAST)] {
  if {![file isfile $file]} {
    puts "hold_skew: missing $file"
    exit 1
  }
}
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_FF_nldm_$release
  }
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(TILE_LIB_FAST)
read_db $database
set ::mode func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
read_spef $parasitics

# Register pins behind hold buffers; the database's names come with their
# brackets escaped, as get_pins takes them
set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [$term getInst]
    if {[$term isOutputSignal] || [string match hold* [$load getName]]} {
      continue
    }
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      dict set ends "[$load getName]/[[$term getMTerm] getName]" 1
    }
  }
}
if {![dict size $ends]} {
  puts "hold_skew: no register behind a hold buffer in $database"
  exit 1
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set table [open $build/hold_skew.tsv w]
puts $table "pin\tslack_ps\tstart\tclass\tlaunch_clock_ps\tcapture_clock_ps"
set untimed 0
set classes {}
foreach name [dict keys $ends] {
  set pin [get_pins $name]
  set found [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $found]} {
    incr untimed
    continue
  }
  set end [lindex $found 0]
  set slack [expr {[$end slack] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set start [[[$end path] start_path] pin]
  set launch ""
  if {[$start is_top_level_port]} {
    set class port
  } else {
    set inst [$start instance]
    if {[get_name [$inst cell]] eq "dda_tile"} {
      set class "tile output"
      set clock_pin [get_pins [get_full_name $inst]/clk]
    } else {
      set class register
      set clock_pin [get_pins [get_full_name $inst]/CLK]
    }
    # get_property gives the library's unit, ps
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set kind [expr {[string match */SI $name] ? "$class to scan input" : "$class to data input"}]
  dict lappend classes $kind [list $slack $launch $capture]
  puts $table [format "%s\t%.1f\t%s\t%s\t%s\t%.1f" $name $slack [get_full_name $start] $kind \
    [expr {$launch eq "" ? "" : [format %.1f $launch]}] $capture]
}
close $table

puts "hold_skew: [dict size $ends] register pins behind hold buffers, $untimed without a hold path; $build/hold_skew.tsv"
puts [format "%-28s %6s %10s %10s %10s %10s" class pins "slack" "launch" "capture" "gap"]
foreach kind [lsort [dict keys $classes]] {
  set slacks {}
  set launches {}
  set captures {}
  set gaps {}
  foreach row [dict get $classes $kind] {
    lassign $row slack launch capture
    lappend slacks $slack
    lappend captures $capture
    if {$launch ne ""} {
      lappend launches $launch
      lappend gaps [expr {$capture - $launch}]
    }
  }
  puts [format "%-28s %6d %10.1f %10s %10.1f %10s" $kind [llength $slacks] [median $slacks] \
    [expr {[llength $launches] ? [format %.1f [median $launches]] : "-"}] [median $captures] \
    [expr {[llength $gaps] ? [format %.1f [median $gaps]] : "-"}]]
}
puts "medians in ps at FF: hold slack now, early launch clock arrival, late capture clock arrival, and capture less launch"
