# Hold buffers of a routed database, by what drives each chain and what it
# feeds. A report, not a check: it judges nothing.
#
#   HOLD_DB=build/dda_cluster/6_final.odb openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl
#
# A chain is a run of hold buffers (cells whose leaf name is hold*, as repair_timing
# names them) whose head is driven by another cell or a port. Its head's
# driver is a port, a tile output (dda_tile), an SRAM output, a register
# (SDFH*, DFF*) or other logic; its sinks are the pins that its last buffers
# drive.

if {![info exists ::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)]} {
  puts "hold_buffers: HOLD_DB names no database"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc short {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} master
  return $master
}

# Hold buffers inside a module carry its path (u_step/hold4827)
proc hold_cell {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

set holds {}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  puts "hold_buffers: no cell named hold* in $::env(HOLD_DB)"
  exit 1
}

set heads {}
set sinks {}
set lengths {}
set chains 0
foreach inst $holds {
  set net [[$inst findITerm A] getNet]
  # A chain starts where no hold buffer drives the input
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "" && [hold_cell $driver]} {
    continue
  }
  incr chains
  if {[llength [$net getBTerms]] && $driver eq ""} {
    set kind port
  } elseif {$driver eq ""} {
    set kind undriven
  } else {
    set master [short [[$driver getMaster] getName]]
    if {$master eq "dda_tile" || [string match fakeram* $master]} {
      set kind "$master output"
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      set kind register
    } else {
      set kind logic
    }
  }
  dict incr heads $kind

  # Walk down the chain
  set frontier [list $inst]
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
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[hold_cell $load]} {
          lappend next $load
          continue
        }
        set master [short [[$load getMaster] getName]]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          set sink "register $pin"
        } elseif {$master eq "dda_tile" || [string match fakeram* $master]} {
          set sink "$master input"
        } else {
          set sink logic
        }
        dict incr sinks $sink
      }
      if {[llength [$out getBTerms]]} {
        dict incr sinks port
      }
    }
    set frontier $next
  }
  dict incr lengths $length
}

puts "hold_buffers: [llength $holds] buffers in $chains chains, $::env(HOLD_DB)"
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $heads] {
  puts [format "head   %-22s %6d chains" $kind $count]
}
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $sinks] {
  puts [format "sink   %-22s %6d pins" $kind $count]
}
foreach length [lsort -integer [dict keys $lengths]] {
  puts [format "length %-22s %6d chains" $length [dict get $lengths $length]]
}
