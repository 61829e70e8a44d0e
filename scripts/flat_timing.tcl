# Flat timing across the hierarchy

# Read the session's inputs
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_INSTANCES FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR $name is not set"
    exit 1
  }
}
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set compare ""
if {[info exists ::env(FLAT_COMPARE)]} {
  set compare $::env(FLAT_COMPARE)
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC) $compare] {
  if {![file isfile $file]} {
    puts "FLAT ERROR missing file $file"
    exit 1
  }
}
puts "FLAT SESSION mode $mode corner $corner"

proc report_text {file command} {
  uplevel #0 "$command > $file"
  set stream [open $file]
  set text [read $stream]
  close $stream
  puts $text
  return $text
}

proc spef_header {spef key} {
  set stream [open $spef]
  set value ""
  for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
    if {[lindex $text 0] eq $key} {
      set value [lindex $text 1]
      break
    }
  }
  close $stream
  return $value
}

# Libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both levels' netlists, linked at the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $top]} {
  puts "FLAT ERROR $top does not link"
  exit 1
}

# Check each SPEF against the netlist
# Names that hold a slash are found under an instance path only with the
# divider '/' and the slash escaped, as the wrapper writes them.
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {[spef_header $spef *DIVIDER] ne "/"} {
    puts "FLAT ERROR $spef has a divider other than /"
    exit 1
  }
}
if {[spef_header $::env(FLAT_TOP_SPEF) *DESIGN] ne $top} {
  puts "FLAT ERROR $::env(FLAT_TOP_SPEF) is not the parasitics of $top"
  exit 1
}
set block [spef_header $::env(FLAT_BLOCK_SPEF) *DESIGN]
foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    puts "FLAT ERROR no instance $instance in $top"
    exit 1
  }
  if {[get_property $cell ref_name] ne $block} {
    puts "FLAT ERROR $instance is a [get_property $cell ref_name], but the block parasitics are of $block"
    exit 1
  }
}

# Parasitics, the block's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Count drivers without parasitics
set annotation [report_text $::env(FLAT_PATHS).annotation.txt {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> listed]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  puts "FLAT ERROR the annotation report has no driver counts"
  exit 1
}
set names {}
set inside 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set inside 1
  } elseif {[regexp {^Found} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  }
}
if {[llength $names] != $listed} {
  puts "FLAT ERROR the annotation report counts $listed unannotated drivers but lists [llength $names]"
  exit 1
}

# Excuse drivers without a load
# A driver that loads nothing has no routed wire, so the SPEF holds no
# net for it: dummy clock loads of the tree, ties and gate outputs that
# the design leaves unused, and unused input ports. Every other driver
# without parasitics fails the run.
set single 0
set bare 0
set no_load [open $::env(FLAT_PATHS).no_load.txt w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[set port [get_ports -quiet $name]] ne ""} {
    set net [get_nets -quiet [get_full_name $port]]
  } else {
    incr bare
    puts "FLAT BARE $name (not found in the netlist)"
    continue
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads == 0} {
    incr single
    puts $no_load "$name\t[expr {$net eq "" || $net eq "NULL" ? "no net" : "no load on [get_full_name $net]"}]"
  } else {
    incr bare
    puts "FLAT BARE $name ([expr {$loads == 1 ? "1 load" : "$loads loads"}])"
  }
}
close $no_load
puts "FLAT UNANNOTATED $bare"
puts "FLAT SINGLE $single"
puts "FLAT PARTIAL $partial"

# Constraints of the mode, with the tree built
set ::mode $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
# The sign-off's constraints as its timer held them, where given: the port
# budgets then keep the reference registers that the hierarchical run chose
# at the mean clock arrival of the top's own registers. Sourced flat, the
# project's constraints take the mean over the tiles' registers too, which
# moves every port budget (by 30 ps at SS in run 6).
if {[info exists ::env(FLAT_EFFECTIVE)] && $::env(FLAT_EFFECTIVE) ne ""} {
  if {![file isfile $::env(FLAT_EFFECTIVE)]} {
    puts "FLAT ERROR missing file $::env(FLAT_EFFECTIVE)"
    exit 1
  }
  # write_sdc writes in the units of the sign-off's session
  set_cmd_units -time ns -capacitance fF -resistance kohm
  source $::env(FLAT_EFFECTIVE)
  puts "FLAT CONSTRAINTS $::env(FLAT_EFFECTIVE)"
} else {
  source $::env(FLAT_SDC)
  puts "FLAT CONSTRAINTS $::env(FLAT_SDC)"
}
# Scan inputs are false in func mode. The cluster's constraints name only
# the top's own chains, since its tiles' timing views carry no scan arcs;
# flat, the tiles' chains appear and take the same exception.
# get_ports fails on a bus pattern that names no bus, so the ports are
# found by a plain pattern.
if {$mode eq "func"} {
  set scan_inputs {}
  foreach port [get_ports -quiet scan_in*] {
    if {[regexp {^scan_in\[\d+\]$} [get_full_name $port]]} {
      lappend scan_inputs $port
    }
  }
  if {[llength $scan_inputs]} {
    set_false_path -from $scan_inputs
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Unconstrained endpoints
set unconstrained [report_text $::env(FLAT_PATHS).check.txt {check_setup -verbose -unconstrained_endpoints}]
set reported 0
regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $unconstrained -> reported
# A scan input whose flop has its scan enable held at 0 in this mode
# captures nothing, so it needs no constraint.
set count 0
set excused 0
set bounded 0
foreach line [split $unconstrained "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set enable [get_pins -quiet [string map {[ \\[ ] \\]} "[string range $name 0 end-2]SE"]]
  if {[string match */SI $name] && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
    incr excused
    continue
  }
  # A synchronizer's first stage is timed by a set_max_delay from its
  # asynchronous port alone, which check_setup still lists
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set ends {}
  if {$pin ne ""} {
    set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  }
  if {[llength $ends]} {
    incr bounded
    puts "FLAT BOUND $name (timed only by a path delay, slack [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]] ns)"
    continue
  }
  incr count
  puts "FLAT OPEN $name (no check)"
}
if {$count + $excused + $bounded != $reported} {
  puts "FLAT ERROR check_setup counts $reported unconstrained endpoints but lists [expr {$count + $excused + $bounded}]"
}
puts "FLAT EXCUSED $excused"
puts "FLAT BOUNDED $bounded"
puts "FLAT UNCONSTRAINED $count"

# Worst slack and paths
# The timer holds times in seconds, whatever the SDC's unit
puts "FLAT SETUP [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "FLAT HOLD [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 3 > $::env(FLAT_PATHS).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 3 > $::env(FLAT_PATHS).hold.txt

# Worst slack to registers inside the tiles, for comparison with the tile alone
set registers {}
foreach pin [all_registers -data_pins] {
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend registers $pin
      break
    }
  }
}
if {[llength $registers]} {
  foreach {delay key} {max INSIDE_SETUP min INSIDE_HOLD} {
    report_checks -path_delay $delay -to $registers -format end -digits 4 > $::env(FLAT_PATHS).inside_$delay.txt
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -to $registers -group_path_count 1] {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "FLAT ERROR no slack to the registers inside the tiles"
    } else {
      puts "FLAT $key [format %.4f $worst]"
    }
  }
}

# Time the hierarchical run's endpoints flat
# Each line of the list holds the check and the endpoint. A tile pin is
# passed through, since flat the path goes on to a register inside the tile.
if {$compare ne ""} {
  set stream [open $compare]
  set index 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] check finish
    set options [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1]
    set pin [get_pins -quiet $finish]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $finish]]
    }
    if {$pin eq ""} {
      set pin [get_ports -quiet $finish]
    }
    set tile 0
    foreach instance $::env(FLAT_INSTANCES) {
      if {[string match "$instance/*" $finish]} {
        set tile 1
      }
    }
    if {$pin eq ""} {
      puts "FLAT COMPARE $index none (pin not found)"
      incr index
      continue
    }
    if {$tile} {
      lappend options -through $pin
    } else {
      lappend options -to $pin
    }
    set ends [find_timing_paths {*}$options]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts "FLAT COMPARE $index [get_full_name [[$end vertex] pin]] [format %.4f [expr {[$end slack] * 1e9}]]"
    } else {
      puts "FLAT COMPARE $index none (no timed path)"
    }
    incr index
  }
  close $stream
}
puts "FLAT DONE"
