# Cluster hand-off views: abstract, timing model and constraints
#
# One corner and one mode a session, since a second corner's clock-to-output
# leaks into the first one's model. VIEW_CORNER is slow, typical or fast and
# VIEW_MODE func or shift. With VIEW_SDC set, the session writes the mode's
# constraints as the timer holds them (port budgets resolved to numbers,
# driving cells kept) in place of the model.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "views: VIEW_MODE is func or shift, not $mode"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set tile_lib [dict get [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST) \
  typical [string map {_slow.lib _typical.lib} $::env(TILE_LIB_SLOW)]] $corner]
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
# The SRAMs have only a typical view, which serves every corner
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $tile_lib
read_db $build/6_final.odb

# The mode's constraints on the routed tree. The timing models are written
# without driving cells, which the model would otherwise count into every
# arc (TIMING_VIEWS, read by the constraints).
set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
# The kit has one extraction rule set, so every corner reads the same file
read_spef $build/6_final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef

file mkdir $build/views
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC)} {
  write_sdc -no_timestamp -digits 3 $build/views/dda_cluster_$mode.sdc
  puts "views: constraints of mode $mode written"
  exit
}
set view_file $build/views/dda_cluster_${mode}_$corner.lib
write_timing_model -library_name dda_cluster_${mode}_$corner $view_file
puts "views: timing model of mode $mode at $corner written"
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_cluster.lef
}

# Early clock-to-output at the fast and typical corners, as in the tile's
# views (flow/tile/views.tcl): a Liberty arc has one delay for both checks,
# and the model takes the late path, so hold at a cluster output would read
# kinder through the model than flat. Each output arc of the fast and
# typical models is lowered by the gap between the late and early arrival
# at the output's driver, at each load of its table, without derates; the
# slow model keeps the late path, for setup.
if {$corner in {fast typical}} {
  set handle [open $view_file]
  set lines [split [read $handle] \n]
  close $handle

  # Loads of every output table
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
      # model, and an arc without a gap stops the rewrite below.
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

  # Rewrite the clock-to-output tables of the output pins
  set out {}
  set pin ""
  set direction ""
  set related ""
  set table ""
  set index {}
  set lowered 0
  set worst 0.0
  set worst_pin ""
  set wide {}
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
    if {$direction eq "output" && $related in {clk pclk} && $table in {cell_rise cell_fall}
        && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent list]} {
      set edge [string range $table 5 end]
      set values [split $list ,]
      if {[llength $values] != [llength $index]} {
        error "views: $pin $table has [llength $values] values for [llength $index] loads"
      }
      set new {}
      foreach value $values load $index {
        if {![dict exists $gaps $pin,$edge,$load]} {
          error "views: no early arrival at $pin ($edge, $load fF)"
        }
        set gap [dict get $gaps $pin,$edge,$load]
        if {$gap < 0.0} {
          error "views: $pin reads its early arrival after its late one ($edge, $load fF)"
        }
        if {$gap > 20.0} {
          dict set wide $pin 1
        }
        if {$gap > $worst} {
          set worst $gap
          set worst_pin $pin
        }
        lappend new [format %.5f [expr {[string trim $value] - $gap}]]
      }
      set line "${indent}values(\"[join $new ,]\");"
      incr lowered
    }
    lappend out $line
  }
  if {$lowered == 0} {
    error "views: no clock-to-output table found in $view_file"
  }
  set handle [open $view_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts [format "views: %d clock-to-output tables take the early path at %s, lowered by up to %.1f ps (%s)" \
    $lowered $corner $worst $worst_pin]
  puts "views: outputs lowered by more than 20 ps: [lsort [dict keys $wide]]"
}
