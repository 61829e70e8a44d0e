# Power of every instance, from pin activities
#
#   POWER_DB=build/dda_tile/6_eco.odb POWER_SPEF=build/dda_tile/views/dda_tile_typical.spef \
#   POWER_ACTIVITY=build/power/idle/tile_activity.tcl POWER_TABLE=build/power/idle/dda_tile.tsv \
#   openroad -exit -no_init -threads 1 scripts/power_instances.tcl
#
# POWER_ACTIVITY is written by scripts/power_activity.py: transitions per ns
# and time at 1 of each pin. POWER_MACRO_LIBS lists the Liberty files of the
# macros (SRAMs, tile view). Corner TT, kit NLDM libraries of every
# threshold flavor. Inputs are driven by BUFx4 and outputs load 10 fF, as the
# sign-off's limits set them. The table has the sign-off's columns in W.

proc stop {message} {
  puts "power_instances: FAIL $message"
  exit 1
}

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    stop "$name names no file: $::env($name)"
  }
}

# Read libraries, layout and parasitics
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavor}_TT_nldm_*]
    if {[llength $found] != 1} {
      stop "expected one $group $flavor TT library in $kit, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
# OpenSTA drops the set activity of every pin behind a macro's clocked
# output arc, so each macro is read from a copy whose clock-to-output arcs
# are combinational. No clock is defined, or it would pass through them.
if {[info exists ::env(POWER_MACRO_LIBS)]} {
  set index 0
  foreach library $::env(POWER_MACRO_LIBS) {
    if {![file isfile $library]} {
      stop "macro library $library is missing"
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text]
    set copy [file rootname $::env(POWER_TABLE)].macro[incr index].lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "power_instances: $library read with $count clock-to-output arcs made combinational"
    lappend libraries $copy
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_DB)

# Names hold '/', so the SPEF's own divider is taken while it is read
set divider [lindex [exec grep -a -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 0.010 [all_outputs]
report_parasitic_annotation -report_unannotated

# Annotate every pin and port from the activity file
source $::env(POWER_ACTIVITY)
set used {}
set set_pins {}
set annotated 0
set unannotated {}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    if {[get_property $port direction] eq "input"} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
    dict set used $name 1
  }
}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      dict set used $name 1
      lappend set_pins $pin
      incr annotated
    } elseif {[$pin net] ne "NULL"} {
      lappend unannotated $name
    }
  }
}

# Check that the timer uses what was set
set overridden {}
foreach pin $set_pins {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend overridden "[get_full_name $pin] [get_property $pin activity]"
  }
}
if {[llength $overridden]} {
  set out [open [file rootname $::env(POWER_TABLE)].overridden.txt w]
  puts $out [join $overridden \n]
  close $out
  stop "[llength $overridden] pins do not use the activity set on them, first [lindex $overridden 0]"
}
set unused [expr {[array size activity] - [dict size $used]}]
puts "power_instances: $annotated pins annotated, [llength $unannotated] connected pins without activity,\
  $unused activity entries matched no pin"
if {[llength $unannotated] || $unused} {
  set out [open [file rootname $::env(POWER_TABLE)].unmatched.txt w]
  puts $out [join $unannotated \n]
  foreach name [array names activity] {
    if {![dict exists $used $name]} {
      puts $out "no pin: $name"
    }
  }
  close $out
  stop "activity and design disagree, see [file rootname $::env(POWER_TABLE)].unmatched.txt"
}

# Write the table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set count 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  incr count
}
close $table
puts [format "power_instances: %d instances, internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
  $count {*}[lmap sum $sums {expr {$sum * 1e3}}]]
report_power
puts "power_instances: wrote $::env(POWER_TABLE)"
