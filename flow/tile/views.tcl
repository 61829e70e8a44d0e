# Tile abstract and timing view

# One corner a session, since a second corner's clock-to-output leaks into
# the first one's model
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
  }
}
read_db $::env(VIEW_SOURCE)

# Constraints without driving cells; clocks are ideal until the tree is built
set ::mode view
set ::clock_tree_built [regexp {/[456]_[a-z_]+\.odb$} $::env(VIEW_SOURCE)]
read_sdc flow/constraints/dda_tile.sdc
# Parasitics: extracted once routed, else estimated from placement
source $platform/setRC.tcl
if {[regexp {/[56]_[a-z]+\.odb$} $::env(VIEW_SOURCE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/views/dda_tile_$corner.spef
  read_spef $build/views/dda_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name dda_tile_$corner $build/views/dda_tile_$corner.lib

# Give each data input the slew that its constraints were taken at as its
# limit, so that the cluster's repair and sign-off hold the top to it
set view_file $build/views/dda_tile_$corner.lib
set handle [open $view_file]
set text [read $handle]
close $handle
set limited 0
set out {}
set pin ""
foreach line [split $text \n] {
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  lappend out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {clk VDD VSS}} {
    lappend out "${indent}max_transition : $pin_slew;"
    incr limited
  }
}
set handle [open $view_file w]
puts -nonewline $handle [join $out \n]
close $handle
puts "views: $limited inputs limited to $pin_slew ps at $corner"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dda_tile.lef
}

# Early clock-to-output at the fast and typical corners. A Liberty arc has
# one delay for both checks, and the model takes the late path, on the
# library's larger pin capacitances; the top's hold checks then read the
# tile's outputs 9 to 19 ps later than the flat netlist does at the fast
# corner (run 4's flat timing, tile outputs into the collector). Hold binds
# at the fast corner and setup at the slow one, so the fast and typical
# views carry the early path: each output arc is lowered by the gap
# between the late and early arrival at the port, taken at each load of
# its table without derates, as the model's own delays are. The slow view
# keeps the late path, for setup.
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
    if {$direction eq "output" && $related eq "clk" && $table in {cell_rise cell_fall}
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
        set worst [expr {max($worst, $gap)}]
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
  puts [format "views: %d clock-to-output tables take the early path at %s, lowered by up to %.1f ps" \
    $lowered $corner $worst]
}
