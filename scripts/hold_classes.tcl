# Tile hold buffers by class
# A report, not a check: it judges nothing.
#
#   HOLD_DB=build/dda_tile/6_eco.odb HOLD_SPEF=build/dda_tile/5_route.spef \
#   openroad -exit -no_init -threads 1 scripts/hold_classes.tcl
#
# Without HOLD_SPEF the wires are the flow's placement estimate. HOLD_MODE
# picks the constraints' mode (default flow, in which the flow repairs) and
# HOLD_CORNER the corner (FF or SS, default FF). For each chain of hold
# buffers (cells named holdN), the worst hold path through its head gives
# its class: what launches it (a port, a register on the free clock or
# behind a clock gate) and what captures it (D, SI or SE of a register, a
# clock gate's enable, a port). With it come the early clock arrival at the
# launch (for a port, at its budget's reference register), the late arrival
# at the capture, the slack, and the slack less the delay of the path's
# hold cells. Writes hold_classes_CORNER.tsv into HOLD_OUT, by default the
# database's folder.

if {![info exists ::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)]} {
  puts "hold_classes: HOLD_DB names no database"
  exit 1
}
set database $::env(HOLD_DB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  puts "hold_classes: missing $spef"
  exit 1
}
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "flow/constraints/dda_tile.sdc"}]
set ::mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "flow"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
if {$corner ni {FF SS}} {
  puts "hold_classes: HOLD_CORNER is FF or SS, not $corner"
  exit 1
}

# Libraries of the corner, the design and its wires
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$release
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Short kind of a pin: port, register, clock gate or logic
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  return logic
}

# Clock gate and leaf net on a clock path, from its register back to the root
proc branch_of {pins} {
  set gate free
  set leaf ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {$leaf eq "" && [get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      set leaf [get_full_name [get_nets -of_objects $pin]]
    }
    if {$gate eq "free" && [string match ICG* [get_property $inst ref_name]]
        && [get_property $pin lib_pin_name] eq "GCLK"} {
      set gate [get_full_name $inst]
    }
  }
  return [list $gate $leaf]
}

# Port name without its index
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Hold cell by name; the repair names those inside a module MODULE/holdN
proc is_hold {name} {
  return [regexp {(^|/)hold\d+$} $name]
}

# Hold cell delay along a path, mean of rise and fall, in ps
proc hold_delay {pins} {
  set total 0.0
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    if {![is_hold [get_full_name $inst]]} {
      continue
    }
    foreach edge [get_timing_edges -from [get_pins [get_full_name $inst]/A] -to $pin] {
      set total [expr {$total + ([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2.0}]
    }
  }
  return $total
}

# Chain heads: hold cells not driven by another hold cell
set heads {}
set holds 0
foreach inst [$block getInsts] {
  if {![is_hold [$inst getName]]} {
    continue
  }
  incr holds
  set driver ""
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![is_hold [$driver getName]]} {
    lappend heads $inst
  }
}
if {![llength $heads]} {
  puts "hold_classes: no hold cell (holdN) in $database"
  exit 1
}

# Buffers in each chain, down its fanout
proc chain_length {head} {
  set frontier [list $head]
  set length 0
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr length
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      foreach term [$out getITerms] {
        if {![$term isOutputSignal] && [is_hold [[$term getInst] getName]]} {
          lappend next [$term getInst]
        }
      }
    }
    set frontier $next
  }
  return $length
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Time each chain's worst hold path
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : [file dirname $database]}]
set table [open [file join $out hold_classes_$corner.tsv] w]
puts $table "head\tbuffers\tclass\tstart\tend\tlaunch_gate\tcapture_gate\tslack_ps\tslack_without_ps\tlaunch_clock_ps\tcapture_clock_ps"
set classes {}
set untimed 0
foreach head $heads {
  set length [chain_length $head]
  set found [find_timing_paths -path_delay min -through [get_pins "[$head getName]/A"] -group_path_count 1]
  if {![llength $found]} {
    incr untimed
    dict lappend classes "untimed" [list $length "" "" "" ""]
    continue
  }
  set end [lindex $found 0]
  set path [$end path]
  set slack [expr {[$end slack] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set pins [$path pins]
  set start_pin [[$path start_path] pin]
  set end_pin [$end pin]
  set without [expr {$slack - [hold_delay $pins]}]

  # Capture side
  set end_kind [pin_kind $end_pin]
  if {$end_kind eq "port"} {
    set end_label "output port"
    lassign {free ""} capture_gate capture_leaf
  } else {
    set end_label "$end_kind [get_property $end_pin lib_pin_name]"
    lassign [branch_of [[$end target_clk_path] pins]] capture_gate capture_leaf
  }

  # Launch side; a register's clock path follows its output in the pin list
  set start_kind [pin_kind $start_pin]
  if {$start_kind eq "port"} {
    set start_label "port [port_group [get_full_name $start_pin]]"
    set launch [expr {[[$path start_path] arrival] * 1e12}]
    set launch_gate "-"
    set relation [expr {$capture_gate eq "free" ? "to free" : "to gated"}]
  } else {
    set index [lsearch -exact $pins $start_pin]
    lassign [branch_of [lrange $pins $index end]] launch_gate launch_leaf
    set clock_pin [get_pins [get_full_name [$start_pin instance]]/CLK]
    set launch [get_property $clock_pin arrival_min_rise]
    set start_label [expr {$launch_gate eq "free" ? "free register" : "gated register"}]
    if {$launch_leaf eq $capture_leaf} {
      set relation "one leaf"
    } elseif {$launch_gate eq $capture_gate} {
      set relation [expr {$launch_gate eq "free" ? "free to free" : "one gate"}]
    } elseif {$launch_gate eq "free"} {
      set relation "free to gated"
    } elseif {$capture_gate eq "free"} {
      set relation "gated to free"
    } else {
      set relation "gate to gate"
    }
  }
  set class "$start_label to $end_label, $relation"
  dict lappend classes $class [list $length $slack $without $launch $capture]
  puts $table [format "%s\t%d\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [$head getName] $length $class \
    [get_full_name $start_pin] [get_full_name $end_pin] $launch_gate $capture_gate $slack $without $launch $capture]
}
close $table

# Class table, most buffers first
puts "hold_classes: $holds buffers in [llength $heads] chains, $untimed chains untimed, mode $::mode at $corner, $database"
puts [format "%-58s %6s %7s %8s %8s %8s %8s %6s" class chains buffers slack without launch capture gap]
set rows {}
dict for {class entries} $classes {
  set buffers 0
  set slacks {}
  set withouts {}
  set launches {}
  set captures {}
  set gaps {}
  foreach entry $entries {
    lassign $entry length slack without launch capture
    incr buffers $length
    if {$slack eq ""} {
      continue
    }
    lappend slacks $slack
    lappend withouts $without
    lappend launches $launch
    lappend captures $capture
    lappend gaps [expr {$capture - $launch}]
  }
  lappend rows [list $class [llength $entries] $buffers [median $slacks] [median $withouts] \
    [median $launches] [median $captures] [median $gaps]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row class chains buffers slack without launch capture gap
  if {$slack eq ""} {
    puts [format "%-58s %6d %7d" $class $chains $buffers]
    continue
  }
  puts [format "%-58s %6d %7d %8.1f %8.1f %8.1f %8.1f %6.1f" $class $chains $buffers $slack $without $launch $capture $gap]
}
puts "medians in ps at $corner: hold slack, slack less the path's hold cells, early launch clock, late capture clock, capture less launch"

# Clock gate above a register, through the tree's buffers; free for none
proc gate_above {inst} {
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return free
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set term [$driver findITerm A]
    if {$term eq "NULL"} {
      return free
    }
  }
}

# Late clock arrival of the registers, free and gated
set arrivals {free {} gated {}}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set side [expr {[gate_above $inst] eq "free" ? "free" : "gated"}]
  dict lappend arrivals $side [get_property $pin arrival_max_rise]
}
foreach side {free gated} {
  set values [lsort -real [dict get $arrivals $side]]
  if {![llength $values]} {
    continue
  }
  puts [format "clock arrival %-5s %5d registers: min %.1f, median %.1f, max %.1f ps" $side [llength $values] \
    [lindex $values 0] [median $values] [lindex $values end]]
}
