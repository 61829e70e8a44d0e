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

# The one clock of an input's checks: its input delay's clock (LAUNCH),
# else the clock of the registers that it reaches (CAPTURE); empty where it
# reaches no register. A model keeps one constraint a pin and check, so an
# input on two clocks, or one that crosses to the other clock, stops here.
proc view_pick_clock {name launch capture} {
  set launch [lsort -unique $launch]
  set capture [lsort -unique $capture]
  if {[llength $capture] == 0} {
    return ""
  }
  if {[llength $capture] > 1 || [llength $launch] > 1} {
    error "views: $name reaches registers on [join [lsort -unique [concat $launch $capture]] {, }], not on one clock"
  }
  if {[llength $launch] == 1 && $launch ne $capture} {
    error "views: $name is launched on $launch and reaches registers on $capture"
  }
  return $capture
}

# Each data input that reaches a register, with its clock, under the
# session's constraints. Every path end a group is read, since a path delay
# group holds register ends and plain pins together.
proc view_input_clocks {} {
  set clocks {}
  foreach port [all_inputs -no_clocks] {
    set launch {}
    set capture {}
    foreach delay {min max} {
      foreach path_end [find_timing_paths -from $port -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
          continue
        }
        set end_clock [get_property $path_end endpoint_clock]
        if {$end_clock eq "NULL" || $end_clock eq ""} {
          continue
        }
        lappend capture [get_name $end_clock]
        set start_clock [get_property $path_end startpoint_clock]
        if {$start_clock ne "NULL" && $start_clock ne ""} {
          lappend launch [get_name $start_clock]
        }
      }
    }
    set name [get_full_name $port]
    set clock [view_pick_clock $name $launch $capture]
    if {$clock ne ""} {
      dict set clocks $name $clock
    }
  }
  return $clocks
}

# Setup and hold constraints of each data input, timed with the session's
# derates. write_timing_model leaves the derates out: the tile's FF view
# came out the same with the 0.95 / 1.05 derates as without them, so its
# hold constraints took the capture clock inside the block 5% early and
# the data 5% late, and a top read 23 ps more hold at three scan inputs than
# the flat netlist gave (runs/run10.rst). It also takes each constraint at
# one input slew, the limit's; a faster edge at the pin reaches the
# register sooner, so hold is timed here at each slew of HOLD_SLEWS, the
# first of which is the fastest edge, and setup at each slew of
# SETUP_SLEWS, the last of which is the limit's. The returned dict holds
# hold at the first and setup at the last; ::view_hold_table and
# ::view_setup_table, dicts of pin,rise|fall to the list of constraints by
# slew, hold all of them for view_merge_clock_slews. Each input is
# launched at the clock's edge with no delay, and
# the clock's uncertainty is set to zero, so that each slack is the
# constraint: hold = -slack, setup = period - slack. Paths to outputs are
# not register checks and are left out. CLOCKS is one clock for every
# input, or a dict of input to clock (view_input_clocks), which times only
# the inputs named. A path to a register of another clock stops the
# timing, as does one under a max or min delay. Returns a dict of
# pin,setup|hold,rise|fall to the constraint in ps.
proc view_input_checks {clocks hold_slews setup_slews} {
  if {[llength $hold_slews] == 0 || [llength $setup_slews] == 0} {
    error "views: no hold or setup slew given"
  }
  set ::view_hold_table {}
  set ::view_setup_table {}
  if {[llength $clocks] == 1} {
    set inputs [all_inputs -no_clocks]
    set_input_delay 0 -clock $clocks $inputs
    set port_clocks {}
    foreach port $inputs {
      dict set port_clocks [get_full_name $port] $clocks
    }
  } else {
    set port_clocks $clocks
    set inputs {}
    set by_clock {}
    dict for {name clock} $port_clocks {
      set port [get_ports $name]
      lappend inputs $port
      dict lappend by_clock $clock $port
    }
    dict for {clock ports} $by_clock {
      set_input_delay 0 -clock $clock $ports
    }
  }
  foreach clock [lsort -unique [dict values $port_clocks]] {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
    dict set periods $clock [get_property [get_clocks $clock] period]
  }
  set checks {}
  set passes {}
  foreach {check delay slews} [list hold min $hold_slews setup max $setup_slews] {
    set previous ""
    foreach slew $slews {
      if {$previous ne "" && $slew <= $previous} {
        error "views: $check slews $slews do not rise"
      }
      set previous $slew
      set final [expr {$slew == [lindex $slews [expr {$check eq "hold" ? 0 : "end"}]]}]
      lappend passes $check $delay $slew $final
    }
  }
  foreach {check delay slew final} $passes {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      set clock [dict get $port_clocks $name]
      foreach edge {rise fall} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          set end_clock [get_property $path_end endpoint_clock]
          if {$end_clock ne "NULL" && [get_name $end_clock] ne $clock} {
            error "views: $name on $clock reaches [get_full_name [get_property $path_end endpoint]] on [get_name $end_clock]"
          }
          if {[$path_end is_path_delay]} {
            error "views: $name reaches [get_full_name [get_property $path_end endpoint]] under a max or min delay, which the model does not hold"
          }
          set slack [$path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          continue
        }
        # The timer's slack is in seconds
        set slack [expr {$worst * 1e12}]
        if {$check eq "hold"} {
          dict lappend ::view_hold_table $name,$edge [expr {-$slack}]
          if {$final} {
            dict set checks $name,hold,$edge [expr {-$slack}]
          }
        } else {
          set setup [expr {[dict get $periods $clock] - $slack}]
          dict lappend ::view_setup_table $name,$edge $setup
          if {$final} {
            dict set checks $name,setup,$edge $setup
          }
        }
      }
    }
  }
  return $checks
}

# The model's scalar setup and hold constraints of each input raised to the
# timed ones where those are larger. Stops on a constraint that is not a
# scalar, on a check of the model that was not timed, on a check that the
# model holds twice (against two clocks), and on a timed input that the
# model has no check for. Returns the lines, the number raised and
# the largest rise in ps with its pin.
proc view_raise_checks {lines checks} {
  set out {}
  set pin ""
  set type ""
  set table ""
  set raised 0
  set worst 0.0
  set worst_pin ""
  set seen {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
      set type $kind
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "views: $pin has a $type constraint on a table ($template), not a scalar"
      }
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set key $pin,$type,$table
      if {![dict exists $checks $key]} {
        error "views: no timed $type constraint for $pin ($table)"
      }
      if {[dict exists $seen $key]} {
        error "views: $pin has two $type constraints ($table), which one timed value can't raise"
      }
      dict set seen $key 1
      set timed [dict get $checks $key]
      if {$timed > $value} {
        set rise [expr {$timed - $value}]
        if {$rise > $worst} {
          set worst $rise
          set worst_pin "$pin $type $table"
        }
        set line [format {%svalues("%.5f");} $indent $timed]
        incr raised
      }
      set table ""
    }
    lappend out $line
  }
  foreach key [dict keys $checks] {
    if {![dict exists $seen $key]} {
      error "views: $key was timed but the model has no such check"
    }
  }
  return [list $out $raised $worst $worst_pin]
}

# One model from the models written at each clock slew
#
# write_timing_model takes every arc from the clock at one slew of the
# clock pin, the session's, which is 0 ps in a session without a driving
# cell; the cluster's tree gave the tiles' clock pins 24 to 27 ps in run 11,
# which the tiles' own first clock buffers turn into 4 to 13 ps of later
# clock-to-output than the views gave (flat timing, runs/run12.rst). The
# view is therefore written at each of CLOCK_SLEWS (ps, rising), and
# MODELS holds those models' lines, in that order, each already raised
# (view_raise_checks) and split into late and early arcs (view_early_late).
# The merged model keeps every line that the models share and gives each
# table that differs the clock pin's slew as its first index: the
# clock-to-output tables (input_net_transition by load) and the clock's
# tree-path arcs (input_net_transition). The input constraints become
# tables too, by the clock's slew and the input's own: hold at HOLD_SLEWS
# (rising, the first the fastest edge) from HOLD_TABLES, and setup at
# SETUP_SLEWS (rising, the last the limit's) from SETUP_TABLES, one
# ::view_hold_table and ::view_setup_table of view_input_checks for each
# clock slew. At the fastest edge each hold value, and at the limit's slew
# each setup value, is the model's after view_raise_checks, so that none
# falls below what write_timing_model gave. A line that differs anywhere
# else, a table that differs on a two-index template, or a timed input
# without its full row stops the merge. Returns the lines and the number
# of tables that took the clock's slew.
proc view_merge_clock_slews {clock_slews models hold_slews hold_tables setup_slews setup_tables clocks} {
  set count [llength $models]
  if {$count != [llength $clock_slews] || $count != [llength $setup_tables]
      || $count != [llength $hold_tables] || $count < 2} {
    error "views: [llength $clock_slews] clock slews, $count models, [llength $hold_tables] hold tables and [llength $setup_tables] setup tables"
  }
  foreach list [list $clock_slews $hold_slews $setup_slews] {
    set previous ""
    foreach value $list {
      if {$previous ne "" && $value <= $previous} {
        error "views: slews $list do not rise"
      }
      set previous $value
    }
  }
  set length [llength [lindex $models 0]]
  foreach model $models {
    if {[llength $model] != $length} {
      error "views: the models at the clock slews have [llength $model] and $length lines"
    }
  }
  set clock_index [join [lmap value $clock_slews {format %.5f $value}] {, }]
  set setup_index [join [lmap value $setup_slews {format %.5f $value}] {, }]
  set hold_index [join [lmap value $hold_slews {format %.5f $value}] {, }]
  # One-index templates by name, for the load index of the clock's tables
  set templates {}
  set template ""
  foreach line [lindex $models 0] {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {^\s*variable_2} $line]} {
      dict set templates $template two
    }
    if {$template ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> list]} {
      if {![dict exists $templates $template]} {
        dict set templates $template $list
      }
    }
    if {[regexp {^\s*\}} $line]} {
      set template ""
    }
  }
  set out {}
  set used {}
  set expanded 0
  set pin ""
  set direction ""
  set related ""
  set type ""
  set kind ""
  set table ""
  set header -1
  set index -1
  set first_template -1
  for {set j 0} {$j < $length} {incr j} {
    set line [lindex $models 0 $j]
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set related ""
      set type ""
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {$first_template < 0 && [regexp {^\s*lu_table_template\(} $line]} {
      set first_template [llength $out]
    }
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*$} $line -> indent kind table]} {
      set header [llength $out]
      set index -1
    } elseif {[regexp {^\s*index_1\(} $line]} {
      set index [llength $out]
    }
    if {![regexp {^(\s*)values\((.*)\);\s*$} $line -> vindent body]} {
      foreach model [lrange $models 1 end] {
        if {[lindex $model $j] ne $line} {
          error "views: the models at the clock slews differ at line [expr {$j + 1}]: $line"
        }
      }
      lappend out $line
      continue
    }
    # A values line: the models' own values, one string each
    set rows {}
    foreach model $models {
      if {![regexp {^\s*values\("([^"]*)"\);\s*$} [lindex $model $j] -> row]} {
        error "views: $pin $kind has a values line that is not one row: [lindex $model $j]"
      }
      lappend rows [join [lmap value [split $row ,] {string trim $value}] {, }]
    }
    set edge [expr {[string match rise* $kind] ? "rise" : "fall"}]
    if {$type in {setup_rising hold_rising}} {
      if {$table ne "scalar"} {
        error "views: $pin has a $type constraint on a table ($table), not a scalar"
      }
      if {$type eq "hold_rising"} {
        set check hold
        set tables $hold_tables
        set slews $hold_slews
        set slew_index $hold_index
        set position 0
      } else {
        set check setup
        set tables $setup_tables
        set slews $setup_slews
        set slew_index $setup_index
        set position end
      }
      set table_rows {}
      foreach row $rows check_table $tables {
        if {![dict exists $check_table $pin,$edge]} {
          error "views: no timed $check of $pin ($edge) at one of the clock slews"
        }
        set timed [dict get $check_table $pin,$edge]
        if {[llength $timed] != [llength $slews]} {
          error "views: $pin ($edge) has [llength $timed] timed $check values for [llength $slews] slews"
        }
        lset timed $position $row
        lappend table_rows [join [lmap value $timed {format %.5f $value}] {, }]
      }
      lset out $header "${indent}${kind}(view_clock_${check}_constraint) \{"
      dict set used view_clock_${check}_constraint 1
      lappend out "${vindent}index_1(\"$clock_index\");"
      lappend out "${vindent}index_2(\"$slew_index\");"
      lappend out "${vindent}values(\"[join $table_rows {", "}]\");"
      incr expanded
      continue
    }
    if {[llength [lsort -unique $rows]] == 1} {
      lappend out $line
      continue
    }
    if {!(($direction eq "output" && $related in $clocks) || $type in {min_clock_tree_path max_clock_tree_path})} {
      error "views: $pin $kind ($type, from $related) differs between the clock slews"
    }
    if {$table eq "scalar"} {
      lset out $header "${indent}${kind}(view_clock) \{"
      dict set used view_clock 1
      lappend out "${vindent}index_1(\"$clock_index\");"
      lappend out "${vindent}values(\"[join $rows {, }]\");"
    } else {
      if {![dict exists $templates $table] || [dict get $templates $table] eq "two"} {
        error "views: $pin $kind differs between the clock slews on template $table, which is not one-index"
      }
      if {$index < 0 || $index < $header} {
        error "views: $pin $kind has no index_1 line"
      }
      regexp {^(\s*)index_1\("([^"]+)"\);} [lindex $out $index] -> iindent loads
      lset out $index "${iindent}index_1(\"$clock_index\");"
      set out [linsert $out [expr {$index + 1}] "${iindent}index_2(\"$loads\");"]
      lset out $header "${indent}${kind}(view_clock_$table) \{"
      dict set used view_clock_$table $table
      lappend out "${vindent}values(\"[join $rows {", "}]\");"
    }
    incr expanded
  }
  if {$first_template < 0} {
    error "views: the model has no lu_table_template"
  }
  # The templates of the merged tables, ahead of the model's own
  regexp {^(\s*)} [lindex $out $first_template] -> tindent
  set added {}
  foreach name [lsort [dict keys $used]] {
    lappend added "${tindent}lu_table_template($name) \{"
    switch -- $name {
      view_clock {
        lappend added "${tindent}  variable_1 : input_net_transition;"
        lappend added "${tindent}  index_1(\"$clock_index\");"
      }
      view_clock_hold_constraint - view_clock_setup_constraint {
        lappend added "${tindent}  variable_1 : related_pin_transition;"
        lappend added "${tindent}  variable_2 : constrained_pin_transition;"
        lappend added "${tindent}  index_1(\"$clock_index\");"
        lappend added "${tindent}  index_2(\"[expr {$name eq "view_clock_hold_constraint" ? $hold_index : $setup_index}]\");"
      }
      default {
        lappend added "${tindent}  variable_1 : input_net_transition;"
        lappend added "${tindent}  variable_2 : total_output_net_capacitance;"
        lappend added "${tindent}  index_1(\"$clock_index\");"
        lappend added "${tindent}  index_2(\"[dict get $templates [dict get $used $name]]\");"
      }
    }
    lappend added "${tindent}\}"
  }
  set out [linsert $out $first_template {*}$added]
  return [list $out $expanded]
}
