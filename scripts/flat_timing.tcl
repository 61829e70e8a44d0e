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
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $file]} {
    puts "FLAT ERROR missing file $file"
    exit 1
  }
}
puts "FLAT SESSION mode $mode corner $corner"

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

# Parasitics, the block's once for each copy
# Names that hold a slash are found under an instance path only with the
# divider '/' and the slash escaped, as the wrapper writes them.
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
    puts "FLAT ERROR $spef has a divider other than /"
    exit 1
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FLAT ERROR no instance $instance in $top"
    exit 1
  }
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Count unannotated nets
proc report_text {file command} {
  uplevel #0 "$command > $file"
  set stream [open $file]
  set text [read $stream]
  close $stream
  puts $text
  return $text
}
set annotation [report_text $::env(FLAT_PATHS).annotation.txt {report_parasitic_annotation -report_unannotated}]
foreach {pattern key} {{Found (\d+) unannotated drivers} UNANNOTATED {Found (\d+) partially unannotated drivers} PARTIAL} {
  set count 0
  regexp $pattern $annotation -> count
  puts "FLAT $key $count"
}

# Constraints of the mode, with the tree built
set ::mode $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
source $::env(FLAT_SDC)
# Scan inputs are false in func mode. The cluster's constraints name only
# the top's own chains, since its tiles' timing views carry no scan arcs;
# flat, the tiles' chains appear and take the same exception.
if {$mode eq "func"} {
  set_false_path -from [get_ports -quiet {scan_in[*]}]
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
# A scan input whose flop has its scan enable held at 0 in this mode
# captures nothing, so it needs no constraint.
set count 0
set excused 0
foreach line [split $unconstrained "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set enable [get_pins -quiet [string map {[ \\[ ] \\]} "[string range $name 0 end-2]SE"]]
  if {[string match */SI $name] && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
    incr excused
  } else {
    incr count
    puts "FLAT OPEN $name"
  }
}
puts "FLAT EXCUSED $excused"
puts "FLAT UNCONSTRAINED $count"

# Worst slack and paths
# The timer holds times in seconds, whatever the SDC's unit
puts "FLAT SETUP [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "FLAT HOLD [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 3 > $::env(FLAT_PATHS).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 3 > $::env(FLAT_PATHS).hold.txt

# Worst slack to registers inside the tiles, for comparison with the tile alone
set inside {}
foreach pin [all_registers -data_pins] {
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend inside $pin
      break
    }
  }
}
if {[llength $inside]} {
  foreach {delay key} {max INSIDE_SETUP min INSIDE_HOLD} {
    set text [report_text $::env(FLAT_PATHS).inside_$delay.txt "report_checks -path_delay $delay -to {$inside} -format end -digits 4"]
    if {[regexp -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $text -> slack]} {
      puts "FLAT $key [format %.4f [expr {[sta::time_ui_sta $slack] * 1e9}]]"
    } else {
      puts "FLAT ERROR no slack to the registers inside the tiles"
    }
  }
}
puts "FLAT DONE"
