# Cluster flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(CLUSTER_BUILD)
set vts {L R}
set srams {fakeram_256x64 fakeram7_128x64 fakeram_256x128}

# Technology, cells, SRAMs and the tile abstract
proc read_physical_views {} {
  global platform vts srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $::env(TILE_LEF)
}

# Standard cells, SRAMs and the tile at the slow corner
proc read_slow_views {} {
  global platform vts srams
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TILE_LIB_SLOW)
}

# Database, views, constraints and wire parasitics of a stage
proc load_stage {odb} {
  global platform dont_use
  read_db $odb
  read_slow_views
  read_sdc $::env(CLUSTER_SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Cells, SRAMs and the tile at the slow and fast corners. The SRAMs have
# only a typical view, which serves both corners with its doubled derate.
proc read_corner_views {} {
  global platform vts srams
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach {corner kit_corner tile_lib} [list slow SS $::env(TILE_LIB_SLOW) fast FF $::env(TILE_LIB_FAST)] {
    foreach vt $vts {
      foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] name release
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${kit_corner}_nldm_$release
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
    read_liberty -corner $corner $tile_lib
  }
}

# Wire parasitics for estimates
proc cluster_wire_rc {} {
  global platform
  source $platform/setRC.tcl
  # Clock wires run on M5, which the platform's clock estimate overstates
  set_wire_rc -clock -layer M5
  # The platform gives the supply-only M8 and M9 no resistance; these are
  # the extraction rules' figures
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Routing layers: the tiles own M7 over themselves, and the top routes
# signals on M2 to M7 and its clock on M4 to M6
proc cluster_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M6
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Cells kept from repair
# The platform bars the small and fractional drives; flops with no scan twin
# and the SDF and ICG cells are placed only by the scan and clock gate steps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Database of a later stage with both corners and the flow's constraints
# after the clock tree
proc load_routed_stage {odb} {
  global dont_use
  read_corner_views
  read_db $odb
  set ::mode flow
  set ::clock_tree_built 1
  read_sdc $::env(CLUSTER_SDC)
  cluster_wire_rc
  cluster_routing_layers
  set_dont_use $dont_use
}

# The constraints read again on the parasitics that READ loads, then
# those parasitics again. The port budgets take their reference register
# from the clock arrivals of the moment the constraints are read
# (flow_budget_reference in the constraints); load_routed_stage reads them
# before any wire, and in run 11 the register so taken sat 13.5 ps below
# the SS mean once the wires were read. The timer keeps the nets' reduced
# models after the constraints ask for clock arrivals, so the parasitics
# are read once more, as the sign-off does.
proc read_constraints_again {read} {
  read_sdc $::env(CLUSTER_SDC)
  uplevel 1 $read
  set keys [array names ::clock_arrival::chosen clk,*]
  if {[llength $keys] != 1} {
    error "read_constraints_again: clk has [llength $keys] reference registers, not one"
  }
  puts "constraints: port budgets refer to [lindex [split [lindex $keys 0] ,] 1] (clk)"
}

# Instances of a master, in name order
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Worst transition at a pin, in ps
proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [expr {max($slew, [get_property $pin $property])}]
  }
  return $slew
}

# Register clock pins must switch within the kit's clock slew (sign-off reads
# 60 ps at the typical corner). A net whose register clock pins are slower
# than the target at the slow corner, an unbuffered clock gate's branch or a
# leaf wire stretched by later moves, gets a tree buffer at the centre of
# its loads. Returns the number of buffers.
proc repair_clock_pin_slew {target prefix} {
  global srams
  set block [ord::get_db_block]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] in [concat dda_tile $srams]} {
      continue
    }
    if {[pin_slew $pin] > $target} {
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    # A net that also drives tree buffers is a trunk: its register loads
    # each get a buffer of their own beside them, and the branches stay as
    # they are. In run 4 one buffer took all fourteen loads of such a net,
    # ten leaf buffers and four registers across 214 um, and the registers
    # read 131.9 ps at the typical corner once routed.
    set registers {}
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
        set trunk 1
      } else {
        lappend registers $iterm
      }
    }
    if {$trunk} {
      # Slow registers within 20 um of a group's first one share its buffer
      set groups {}
      foreach iterm $registers {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[pin_slew $pin] <= $target} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set k 0} {$k < [llength $groups]} {incr k} {
          lassign [[[lindex $groups $k 0] getInst] getLocation] gx gy
          if {abs($x - $gx) + abs($y - $gy) <= [dbu 20.0]} {
            lset groups $k [concat [lindex $groups $k] [list $iterm]]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $iterm]
        }
      }
    } else {
      set groups [list [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]]
    }
    foreach group $groups {
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        set inst [$iterm getInst]
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [um [expr {int($sum_x / [llength $loads])}]]
      set y [um [expr {int($sum_y / [llength $loads])}]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      puts [format "clock slew: %s%s, %d loads, buffer at %.1f %.1f" $name \
        [expr {$trunk ? " (trunk)" : ""}] [llength $loads] $x $y]
      incr count
    }
  }
  return $count
}

# Clock gate above a register or buffer, through the tree's buffers; empty
# on the free clock
proc clock_gate_of {inst} {
  while {1} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
}

# Clock pins of the registers on the core ports' paths, by the timer's name
# of the pin (see sta_name): those that
# a data input reaches and those that reach a data output. Scan, reset and
# test controls are left out, since they reach every flip-flop in the
# flow's mode.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![regexp {^(scan_|test_mode|rst_n|presetn|apb_)} $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![regexp {^(scan_|apb_)} $name]} {
      lappend outputs $port
    }
  }
  set insts [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set pins {}
  foreach inst $insts {
    set db [sta::sta_to_db_inst $inst]
    if {[$db findITerm CLK] eq "NULL" || [string match ICG* [[$db getMaster] getName]]} {
      continue
    }
    dict set pins [get_full_name $inst]/CLK $db
  }
  return $pins
}

# Timer's name of a database name: the database escapes the brackets of
# names that are not buses, the timer does not. Names are compared in the
# timer's form; a lookup by database name matched only the 11 of 758 port
# registers without a bracket in run 4, so the other 747 were never
# balanced, and sign-off read u_dispatch.entry_skid[211] 57.6 ps late.
proc sta_name {name} {
  regsub -all {\\([][])} $name {\1} name
  return $name
}

# Half perimeter of the box of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Longest net, in half perimeter, that a late port register moves onto
set port_move_span 80.0

# Bring the port registers within reach of the mean clock arrival, which the
# port budgets count from. A register more than the limit early gets delay
# buffers ahead of its clock gate's clock pin (or its own, on the free
# clock); one more than the limit late is moved from its leaf buffer to
# that buffer's input net. Arrivals are midway between early and late at
# the slow corner, as the budgets take them; up to four rounds (moves in the
# first two only), each estimated anew from the placement unless the wires
# are routed. Returns the number of edits.
proc balance_port_registers {limit step prefix estimate} {
  set block [ord::get_db_block]
  set ports [port_register_pins]
  set edits 0
  for {set round 0} {$round < 5} {incr round} {
    set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set sum 0.0
    set arrivals {}
    dict for {pin corners} $all {
      set time [expr {[dict get $corners slow] * 1e12}]
      set sum [expr {$sum + $time}]
      dict set arrivals [get_full_name $pin] $time
    }
    set mean [expr {$sum / [dict size $all]}]
    set early_gates {}
    set early_free {}
    set late_free {}
    set worst 0.0
    dict for {name inst} $ports {
      if {![dict exists $arrivals $name]} {
        continue
      }
      set off [expr {[dict get $arrivals $name] - $mean}]
      set worst [expr {max($worst, abs($off))}]
      set gate [clock_gate_of $inst]
      if {$off < -$limit} {
        if {$gate ne ""} {
          dict lappend early_gates $gate $off
        } else {
          lappend early_free [list $inst $off]
        }
      } elseif {$off > $limit && $gate eq ""} {
        lappend late_free $inst
      }
    }
    puts [format "port balance: round %d, mean %.1f ps, worst port register %.1f ps off, %d gates and %d registers early, %d late" \
      $round $mean $worst [dict size $early_gates] [llength $early_free] [llength $late_free]]
    if {$round == 4} {
      break
    }
    # A register moved up can land early; only delays follow after two rounds
    if {$round >= 2} {
      set late_free {}
    }
    set changed 0
    set targets {}
    dict for {gate offs} $early_gates {
      lappend targets [list [$gate findITerm CLK] [expr {-[tcl::mathop::+ {*}$offs] / [llength $offs]}]]
    }
    foreach entry $early_free {
      lassign $entry inst off
      lappend targets [list [$inst findITerm CLK] [expr {-$off}]]
    }
    foreach target $targets {
      lassign $target iterm early
      set count [expr {max(1, int(round($early / $step)))}]
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set k 0} {$k < $count} {incr k} {
        set name ${prefix}_$edits
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$inst getName]/CLK]] \
          -location [list $x $y] -buffer_name $name -net_name ${prefix}_net_$edits
        incr edits
      }
      incr changed
    }
    foreach inst $late_free {
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
      }
      set parent [[$driver findITerm A] getNet]
      # Only onto a short net: in run 4 such moves put port registers and
      # two reset stages on a trunk of the register tree 214 um across,
      # whose placement estimate passed and whose routed wire gave them
      # 131.9 ps of clock slew at the typical corner (u_dispatch_reset)
      set span [net_span $parent]
      if {$span > $::port_move_span} {
        puts [format "port balance: %s stays late; the net above its leaf spans %.0f um" [$inst getName] $span]
        continue
      }
      $iterm disconnect
      $iterm connect $parent
      incr edits
      incr changed
    }
    if {$changed == 0} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  return $edits
}

# Signal and clock nets with two pins or more that have no global-route
# guides (kind guides) or no wires (kind wires). In run 4 the ECO's repair
# made 26 nets that no router took up, and sign-off found them open.
proc unrouted_nets {kind} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$kind eq "guides"} {
      set open [expr {[llength [$net getGuides]] == 0}]
    } else {
      set open [expr {[$net getWire] eq "NULL"}]
    }
    if {$open} {
      lappend found [$net getName]
    }
  }
  return $found
}
