# Power by group of a level's final database
#
#   POWER_DB=build/dda_cluster/6_final.odb POWER_TABLE=build/signoff/dda_cluster/power/instances.tsv \
#   POWER_OUT=build/power/dda_cluster_peak.tsv openroad -exit -no_init -threads 1 scripts/power_breakdown.tcl
#
# POWER_TABLE has one row per instance: instance, cell, internal_w,
# switching_w, leakage_w, total_w (the sign-off's power/instances.tsv, or
# scripts/power_instances.tcl's table). Optional: POWER_TILE_TABLE, the
# tile's own table, whose total then stands for every dda_tile instance;
# POWER_MACRO_MW, a list of MACRO=mW added to each instance of that macro,
# as the sign-off's power.macro_mw adds the SRAM estimates.
#
# Groups: the clock network is every buffer and inverter on a net reached
# from the clock ports through buffers, inverters and clock gates (tree,
# delay and balance buffers, dummy loads); registers are flip-flops and
# latches; clock gates ICG*; hold buffers are cells named hold* (the leaf
# name); SRAMs fakeram*; tiles dda_tile; physical cells are taps, fillers
# and decaps; combinational logic is the rest. The groups must add up to the
# table's total, and every instance of the table must be in the database and
# the other way round.

proc stop {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

proc short {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} master
  return $master
}

# Read a table into a dict of instance -> {cell internal switching leakage total}
proc read_table {path} {
  if {![file isfile $path]} {
    stop "no table $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  if {[lindex $lines 0] ne $header} {
    stop "$path line 1 is not the header: [string range [lindex $lines 0] 0 80]"
  }
  set rows [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      stop "$path line $number has [llength $fields] fields, not 6: [string range $line 0 80]"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        stop "$path line $number: '$value' is not a number"
      }
    }
    # OpenSTA sums a row in single precision
    set sum [expr {$internal + $switching + $leakage}]
    if {abs($sum - $total) > 1e-6 * abs($total) + 1e-18} {
      stop "$path line $number: $internal + $switching + $leakage is not $total"
    }
    if {$name eq "" || [dict exists $rows $name]} {
      stop "$path line $number: instance '$name' is empty or repeated"
    }
    dict set rows $name [list $cell $internal $switching $leakage $total]
  }
  if {![dict size $rows]} {
    stop "$path has no rows"
  }
  return $rows
}

foreach name {POWER_DB POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $::env(POWER_DB)]} {
  stop "no database $::env(POWER_DB)"
}
set rows [read_table $::env(POWER_TABLE)]
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "power_breakdown: $design, [dict size $rows] rows of $::env(POWER_TABLE)"

# Trace the clock nets from the clock ports
set frontier {}
foreach port {clk pclk} {
  set term [$block findBTerm $port]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend frontier [$term getNet]
  }
}
if {![llength $frontier]} {
  stop "$design has no clk or pclk port"
}
set clock_nets [dict create]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [short [[$inst getMaster] getName]]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set typed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr typed
  }
}
puts "power_breakdown: [dict size $clock_nets] clock nets traced from the clock ports,\
  $typed typed CLOCK in the database"

# Put every instance of the database in one group
set groups {{clock network} registers {clock gates} {hold buffers} {combinational logic} SRAMs tiles {physical cells}}
foreach group $groups {
  dict set cells $group 0
  dict set sums $group {0.0 0.0 0.0 0.0}
}
set seen [dict create]
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [short [[$inst getMaster] getName]]
  # A '/' escaped in the database's name is part of the leaf name
  set leaf [lindex [split [string map {\\/ \x01} [$inst getName]] /] end]
  if {$master eq "dda_tile"} {
    set group tiles
  } elseif {[string match fakeram* $master]} {
    set group SRAMs
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set group {physical cells}
  } elseif {[string match hold* $leaf]} {
    set group {hold buffers}
  } elseif {[string match ICG* $master]} {
    set group {clock gates}
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    set group registers
  } else {
    set group {combinational logic}
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $clock_nets [[$term getNet] getName]]} {
          set group {clock network}
        }
      }
    }
  }
  if {![dict exists $rows $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $rows $name] cell internal switching leakage total
  if {$cell ne [[$inst getMaster] getName]} {
    stop "$name is $cell in the table and [[$inst getMaster] getName] in the database"
  }
  dict set seen $name 1
  dict incr cells $group
  dict set sums $group [lmap sum [dict get $sums $group] value [list $internal $switching $leakage $total] {
    expr {$sum + $value}
  }]
}
if {[dict size $seen] != [dict size $rows]} {
  foreach name [dict keys $rows] {
    if {![dict exists $seen $name]} {
      stop "[expr {[dict size $rows] - [dict size $seen]}] instances of the table are not in the database,\
        first $name"
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] instances of the database are not in the table, first [lindex $missing 0]"
}

# Check the groups against the table's own total
set table_sums {0.0 0.0 0.0 0.0}
dict for {name row} $rows {
  set table_sums [lmap sum $table_sums value [lrange $row 1 4] {expr {$sum + $value}}]
}
set group_sums {0.0 0.0 0.0 0.0}
set group_cells 0
foreach group $groups {
  set group_sums [lmap sum $group_sums value [dict get $sums $group] {expr {$sum + $value}}]
  incr group_cells [dict get $cells $group]
}
foreach column {internal switching leakage total} table_sum $table_sums group_sum $group_sums {
  if {abs($table_sum - $group_sum) > 1e-9 * abs($table_sum) + 1e-18} {
    stop "the groups' $column power [format %.9g $group_sum] W is not the table's [format %.9g $table_sum] W"
  }
}
if {$group_cells != [dict size $rows]} {
  stop "the groups hold $group_cells instances, the table [dict size $rows]"
}
set table_total [lindex $table_sums 3]

# Additions: the tiles' own table and the SRAM estimates
set additions {}
if {[info exists ::env(POWER_TILE_TABLE)] && $::env(POWER_TILE_TABLE) ne ""} {
  set tile_sums {0.0 0.0 0.0 0.0}
  dict for {name row} [read_table $::env(POWER_TILE_TABLE)] {
    set tile_sums [lmap sum $tile_sums value [lrange $row 1 4] {expr {$sum + $value}}]
  }
  set tiles [dict get $cells tiles]
  lappend additions [list {tiles, own table} $tiles [lmap value $tile_sums {expr {$value * $tiles}}] \
    [format "%d x %.4f mW, %s" $tiles [expr {[lindex $tile_sums 3] * 1e3}] $::env(POWER_TILE_TABLE)]]
}
if {[info exists ::env(POWER_MACRO_MW)] && $::env(POWER_MACRO_MW) ne ""} {
  set added 0.0
  set count 0
  set notes {}
  foreach item $::env(POWER_MACRO_MW) {
    if {![regexp {^([A-Za-z0-9_]+)=([0-9.]+)$} $item -> macro milliwatts]} {
      stop "POWER_MACRO_MW item '$item' is not MACRO=mW"
    }
    set instances 0
    dict for {name row} $rows {
      if {[lindex $row 0] eq $macro} {
        incr instances
      }
    }
    if {!$instances} {
      stop "POWER_MACRO_MW names $macro, which has no instance"
    }
    set added [expr {$added + $instances * $milliwatts * 1e-3}]
    incr count $instances
    lappend notes "$instances x $macro $milliwatts mW"
  }
  lappend additions [list {SRAM estimates} $count [list {} {} {} $added] [join $notes {, }]]
}

# Print and write
proc milliwatts {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.4f [expr {$value * 1e3}]]
}
set grand $table_total
foreach addition $additions {
  lassign $addition group count values
  if {$group eq {tiles, own table}} {
    set grand [expr {$grand - [lindex [dict get $sums tiles] 3]}]
  }
  set grand [expr {$grand + [lindex $values 3]}]
}
set out ""
if {[info exists ::env(POWER_OUT)] && $::env(POWER_OUT) ne ""} {
  file mkdir [file dirname $::env(POWER_OUT)]
  set out [open $::env(POWER_OUT) w]
  puts $out "view\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct"
}
set line "%-22s %7s %10s %10s %10s %10s %7s"
puts [format $line group cells internal switching leakage total share]
foreach group $groups {
  set values [dict get $sums $group]
  set share [format %.1f [expr {$table_total > 0 ? 100.0 * [lindex $values 3] / $table_total : 0.0}]]
  puts [format $line $group [dict get $cells $group] {*}[lmap value $values {milliwatts $value}] $share]
  if {$out ne ""} {
    puts $out [join [list table $group [dict get $cells $group] {*}[lmap value $values {milliwatts $value}] $share] \t]
  }
}
puts [format $line {table total} [dict size $rows] {*}[lmap value $table_sums {milliwatts $value}] 100.0]
if {$out ne ""} {
  puts $out [join [list table total [dict size $rows] {*}[lmap value $table_sums {milliwatts $value}] 100.0] \t]
}
puts "power_breakdown: the groups add up to the table's total, [milliwatts $table_total] mW"

if {[llength $additions]} {
  puts "with additions, shares of [milliwatts $grand] mW:"
  foreach group $groups {
    set values [dict get $sums $group]
    set count [dict get $cells $group]
    if {$group eq "tiles"} {
      foreach addition $additions {
        if {[lindex $addition 0] eq {tiles, own table}} {
          set values [lindex $addition 2]
        }
      }
    }
    set share [format %.1f [expr {100.0 * [lindex $values 3] / $grand}]]
    puts [format $line $group $count {*}[lmap value $values {milliwatts $value}] $share]
    if {$out ne ""} {
      puts $out [join [list {with additions} $group $count {*}[lmap value $values {milliwatts $value}] $share] \t]
    }
  }
  foreach addition $additions {
    lassign $addition group count values note
    if {$group eq {tiles, own table}} {
      puts "  tiles: $note"
      continue
    }
    set share [format %.1f [expr {100.0 * [lindex $values 3] / $grand}]]
    puts [format $line $group $count {*}[lmap value $values {milliwatts $value}] $share]
    puts "  $group: $note"
    if {$out ne ""} {
      puts $out [join [list {with additions} $group $count {*}[lmap value $values {milliwatts $value}] $share] \t]
    }
  }
  puts [format $line total {} {} {} {} [milliwatts $grand] 100.0]
  if {$out ne ""} {
    puts $out [join [list {with additions} total {} {} {} {} [milliwatts $grand] 100.0] \t]
  }
}
if {$out ne ""} {
  close $out
  puts "power_breakdown: wrote $::env(POWER_OUT)"
}
