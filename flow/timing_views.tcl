# Early and late clock-to-output in a timing model
#
# Sourced by flow/tile/views.tcl and flow/cluster/views.tcl after
# write_timing_model, with the design's constraints and parasitics loaded.
# A Liberty arc has one delay for both checks, and the model takes the late
# path, on the library's larger pin capacitances, so a top's hold checks read
# the block's outputs later than the flat netlist does (9 to 19 ps at the
# tile's outputs in run 4's flat timing; up to 206 ps at the cluster's
# ray_ready, whose early and late paths differ in length). The gap between
# the late and the early arrival at each output is taken at each load of its
# table, without derates, as the model's own delays are. view_early_late
# then gives each output's clock-to-output group twice, with the late tables
# and with the early ones. Two groups between the same pins with the same
# condition are one arc to the timer, which keeps one, so they differ in
# sdf_cond ("late", "early"); neither has a when, so the timer reads both
# and takes the later for setup and the earlier for hold, as it would from a
# max and a min library.

# Gap between the late and early arrival at each output's driver, by
# output, edge and load of the model's tables
proc view_gaps {lines} {
  set loads {}
  foreach line $lines {
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> list]} {
      foreach value [split $list ,] {
        dict set loads [string trim $value] 1
      }
    }
  }
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set gaps {}
  foreach load [dict keys $loads] {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      # The port's driver, since ports carry no arrival; the wire to the
      # port adds the same to both. An output without one has no arc in the
      # model, and an arc without a gap stops the rewrite.
      set driver ""
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            # The database's names come with their brackets escaped
            set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
      if {$driver eq ""} {
        continue
      }
      foreach edge {rise fall} {
        set late [get_property $driver arrival_max_$edge]
        set early [get_property $driver arrival_min_$edge]
        if {$late eq "" || $early eq ""} {
          continue
        }
        dict set gaps $name,$edge,$load [expr {$late - $early}]
      }
    }
  }
  set ::view_gaps $gaps
  set ::view_worst 0.0
  set ::view_worst_pin ""
  set ::view_wide {}
  return $gaps
}

# Each line of the model with the pin, direction, related pin, table and
# loads that it stands under
proc view_walk {lines} {
  set walk {}
  set pin ""
  set direction ""
  set related ""
  set table ""
  set index {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set related ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(} $line -> table]} {
      set index {}
    }
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> list]} {
      set index {}
      foreach value [split $list ,] {
        lappend index [string trim $value]
      }
    }
    lappend walk [list $line $pin $direction $related $table $index]
  }
  return $walk
}

# Is the step a delay table's values from a clock to an output?
proc view_delay_values {step clocks} {
  lassign $step line pin direction related table index
  expr {$direction eq "output" && $related in $clocks && $table in {cell_rise cell_fall}
        && [regexp {^(\s*)values\("([^"]+)"\);} $line]}
}

# The step's values line lowered to the early path
proc view_early_line {step} {
  lassign $step line pin direction related table index
  regexp {^(\s*)values\("([^"]+)"\);} $line -> indent list
  set edge [string range $table 5 end]
  set values [split $list ,]
  if {[llength $values] != [llength $index]} {
    error "views: $pin $table has [llength $values] values for [llength $index] loads"
  }
  set new {}
  foreach value $values load $index {
    if {![dict exists $::view_gaps $pin,$edge,$load]} {
      error "views: no early arrival at $pin ($edge, $load fF)"
    }
    set gap [dict get $::view_gaps $pin,$edge,$load]
    if {$gap < 0.0} {
      error "views: $pin reads its early arrival after its late one ($edge, $load fF)"
    }
    if {$gap > 20.0} {
      dict set ::view_wide $pin 1
    }
    if {$gap > $::view_worst} {
      set ::view_worst $gap
      set ::view_worst_pin $pin
    }
    lappend new [format %.5f [expr {[string trim $value] - $gap}]]
  }
  return "${indent}values(\"[join $new ,]\");"
}

# Each output's clock-to-output group late and early; the lines and the
# number of groups doubled. A group is held back until its end, since its
# related pin comes after its first line.
proc view_early_late {walk clocks} {
  set out {}
  set group {}
  set depth 0
  set doubled 0
  foreach step $walk {
    set line [lindex $step 0]
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $step]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend out $line
      continue
    }
    lappend group $step
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth > 0} {
      continue
    }
    # The group has ended: is it from a clock to an output?
    lassign $step - pin direction related
    if {!($direction eq "output" && $related in $clocks)} {
      foreach member $group {
        lappend out [lindex $member 0]
      }
      continue
    }
    set late {}
    set early {}
    set tables 0
    set typed 0
    foreach member $group {
      set line [lindex $member 0]
      if {[regexp {^(\s*)timing_type : (rising|falling)_edge;$} $line -> indent]} {
        lappend late $line "${indent}sdf_cond : \"late\";"
        lappend early $line "${indent}sdf_cond : \"early\";"
        incr typed
        continue
      }
      lappend late $line
      if {[view_delay_values $member $clocks]} {
        lappend early [view_early_line $member]
        incr tables
      } else {
        lappend early $line
      }
    }
    if {$typed != 1 || $tables != 2} {
      error "views: a clock-to-output group of $pin has $typed edge types and $tables delay tables, not 1 and 2"
    }
    lappend out {*}$late {*}$early
    incr doubled
  }
  if {$depth != 0} {
    error "views: the model ends inside a timing group"
  }
  if {$doubled == 0} {
    error "views: no clock-to-output group found"
  }
  return [list $out $doubled]
}

proc view_read {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

proc view_write {path lines} {
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
