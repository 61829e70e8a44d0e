# Tile clock offset at the cluster top, one corner and mode
# A report, not a check: it judges nothing.
#
#   CLUSTER_DB=build/dda_cluster/6_final.odb \
#   CLUSTER_SPEF=build/dda_cluster/6_final_slow.spef \
#   CLUSTER_SDC=flow/constraints/dda_cluster.sdc \
#   TILE_LIB=build/dda_tile/views/dda_tile_slow.lib \
#   CORNER=SS MODE=func OFFSET_OUT=build/tile_clock_offset \
#   openroad -exit -no_init -threads 1 scripts/tile_clock_offset.tcl
#
# Times the final cluster as its sign-off does (one corner in a session,
# propagated clocks, on-chip variation, the mode's constraints, the tile's
# two-arc view) and writes, under OFFSET_OUT/MODE_CORNER:
#   clock.tsv    each tile's clock pin arrival, its delay cells and the
#                view's clock tree paths
#   paths.tsv    the worst setup and hold path to every endpoint that a
#                tile launches, and into every tile input
#   buffers.tsv  each hold buffer (a cell named hold*): the buffer that
#                drives it, its early delay, where its worst hold path
#                starts (left out with BUFFER_STARTS=0, which saves about
#                13 minutes) and the hold buffers downstream of it up to the
#                next register
#   sweep.tsv    per tile, the worst slacks out of and into it with every
#                tile branch delayed by N more delay stages, N from
#                OFFSET_STEPS (default 0 to 10 in quarters)
#   sweep_buffers.tsv  the hold slack through each hold buffer at each N
# The extra delay is set on the last delay cell of each branch as its own
# delay plus N times the branch's measured stage delay, so the timer's
# derates apply to it as to a real cell. scripts/tile_clock_offset.py
# reads the folders of all corners and modes.
# The session is set up by cluster_timer.tcl, which names SEQ_LIB_DIR.

if {![info exists ::env(OFFSET_OUT)]} {
  puts "tile_clock_offset: OFFSET_OUT is not set"
  exit 1
}
set steps {}
for {set step 0} {$step <= 40} {incr step} {
  lappend steps [expr {$step / 4.0}]
}
if {[info exists ::env(OFFSET_STEPS)]} {
  set steps $::env(OFFSET_STEPS)
}
set started [clock seconds]
proc progress {text} {
  puts [format "tile_clock_offset: %4d s, %s" [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

# Time the corner and mode
source [file join [file dirname [info script]] cluster_timer.tcl]
cluster_timer_session tile_clock_offset
set corner $::env(CORNER)
set mode $::env(MODE)
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set out [file join $::env(OFFSET_OUT) ${mode}_$corner]
file mkdir $out
progress [format "%s %s timed: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $worst_setup $worst_hold]

# Clock tree paths of the tile's view (rise), in ps, at the mean slew of
# the tiles' clock pins (tables by that slew from run 13's views)
source [file join [file dirname [info script]] .. flow view_tree_path.tcl]
set stream [open $::env(TILE_LIB)]
set text [read $stream]
close $stream
set clock_slews {}
foreach pin [get_pins -hierarchical u_tile*/clk] {
  lappend clock_slews [get_property $pin slew_max]
}
if {![llength $clock_slews]} {
  puts "tile_clock_offset: no tile clock pin"
  exit 1
}
set clock_slew [expr {[tcl::mathop::+ {*}$clock_slews] / [llength $clock_slews]}]
set tree {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {[catch {view_tree_path $text clk $type $clock_slew} value]} {
    puts "tile_clock_offset: $value in $::env(TILE_LIB)"
    exit 1
  }
  dict set tree $type $value
}

# Tiles and their delay cells
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dda_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  puts "tile_clock_offset: no dda_tile in $::env(CLUSTER_DB)"
  exit 1
}

proc arrival {name property} {
  return [get_property [get_pins $name] $property]
}

# Each branch ends in clkbuf_TILE_delay_0 .. _K, _0 driving the tile's
# clock pin, as the clock tree stage names them
set chains {}
foreach tile $tiles {
  set cells {}
  for {set k 0} {[$block findInst clkbuf_${tile}_delay_$k] ne "NULL"} {incr k} {
    lappend cells clkbuf_${tile}_delay_$k
  }
  if {[llength $cells] < 2} {
    puts "tile_clock_offset: $tile has [llength $cells] delay cells, two or more are needed to measure a stage"
    exit 1
  }
  dict set chains $tile $cells
}

# Measure the delay cells
# Each cell's stage runs from its A pin to the next cell's A pin, or to the
# tile's clock pin for the last one. The first cell of a branch takes the
# slow edge of the long branch wire and the last one drives the tile, so
# only the cells between (one delay cell driving another, with a sharp
# input) give the stage that one more cell in the chain adds.
set table [open $out/clock.tsv w]
puts $table [join {tile object position early_rise late_rise early_fall late_fall
  own_early_rise own_late_rise own_early_fall own_late_fall min_clock_tree_path max_clock_tree_path} \t]
set interior {}
set own {}
foreach tile $tiles {
  set cells [dict get $chains $tile]
  set row [list $tile clk pin]
  foreach edge {rise fall} {
    foreach side {min max} {
      lappend row [format %.3f [arrival $tile/clk arrival_${side}_$edge]]
    }
  }
  lappend row "" "" "" "" [dict get $tree min_clock_tree_path] [dict get $tree max_clock_tree_path]
  puts $table [join $row \t]
  set next $tile/clk
  for {set k 0} {$k < [llength $cells]} {incr k} {
    set cell [lindex $cells $k]
    if {$k == 0} {
      set position last
    } elseif {$k == [llength $cells] - 1} {
      set position first
    } else {
      set position interior
    }
    set row [list $tile $cell $position]
    foreach edge {rise fall} {
      foreach side {min max} {
        set value [expr {[arrival $next arrival_${side}_$edge] - [arrival $cell/A arrival_${side}_$edge]}]
        lappend row [format %.3f $value]
        if {$position eq "interior"} {
          dict lappend interior $edge,$side $value
        }
      }
    }
    foreach edge {rise fall} {
      foreach side {min max} {
        set value [expr {[arrival $cell/Y arrival_${side}_$edge] - [arrival $cell/A arrival_${side}_$edge]}]
        lappend row [format %.3f $value]
        if {$position eq "last"} {
          dict set own $tile $edge $side $value
        }
      }
    }
    puts $table [join [concat $row {"" ""}] \t]
    set next $cell/A
  }
}
close $table
if {![dict size $interior]} {
  puts "tile_clock_offset: no branch has a delay cell between its first and last"
  exit 1
}
# Nominal stage, midway between the early and late figures
set stage {}
foreach edge {rise fall} {
  set sum 0.0
  foreach side {min max} {
    set values [dict get $interior $edge,$side]
    set sum [expr {$sum + [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict set stage $edge [expr {$sum / 2}]
}
progress [format "clock.tsv: stage %.2f ps rise, %.2f ps fall, from %d cells" \
  [dict get $stage rise] [dict get $stage fall] [llength [dict get $interior rise,min]]]

# A time in ps with three decimals, or empty where the timer has none
proc ps {value {scale 1.0}} {
  if {![string is double -strict $value] || abs($value * $scale) > 1e15} {
    return ""
  }
  return [format %.3f [expr {$value * $scale}]]
}

# Worst path to every endpoint from a tile, and into every tile input
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_name [[$pin instance] cell]]
  if {$cell eq "dda_tile"} {
    return tile
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  return register
}
set table [open $out/paths.tsv w]
puts $table [join {tile direction check endpoint end_kind role startpoint start_kind slack_ps
  capture_clock_ps launch_pin_early_ps launch_pin_late_ps} \t]
foreach tile $tiles {
  set launch_early [arrival $tile/clk arrival_min_rise]
  set launch_late [arrival $tile/clk arrival_max_rise]
  foreach direction {out in} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$direction eq "out"} {
        set ends [find_timing_paths -from [get_cells $tile] -path_delay $side \
          -group_path_count 10000000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to [get_cells $tile] -path_delay $side \
          -group_path_count 10000000 -endpoint_path_count 1]
      }
      foreach end $ends {
        set pin [$end pin]
        set start [[[$end path] start_path] pin]
        puts $table [join [list $tile $direction $check [get_full_name $pin] [kind $pin] [$end check_role] \
          [get_full_name $start] [kind $start] [ps [$end slack] 1e12] [ps [$end target_clk_delay] 1e12] \
          [ps $launch_early] [ps $launch_late]] \t]
      }
    }
  }
}
close $table
progress "paths.tsv"

# Hold buffers: driver, early delay, and the start of the worst hold path
# The delay is the larger of the rise and fall early arrival steps from A
# to Y, so that taking the buffer out is not underestimated.
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
set holds [lsort $holds]
set buffer_starts [expr {![info exists ::env(BUFFER_STARTS)] || $::env(BUFFER_STARTS)}]
proc compare_slack {a b} {
  return [expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}]
}
# Hold buffers downstream of a hold buffer, through logic up to the next
# register, clock gate, macro or port
proc downstream {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set name [$load getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[string match hold* $name]} {
        lappend found $name
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set table [open $out/buffers.tsv w]
puts $table [join {buffer driver delay_early_ps slack_ps startpoint start_kind endpoint downstream} \t]
foreach name $holds {
  set inst [$block findInst $name]
  set driver ""
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  set delay ""
  foreach edge {rise fall} {
    set in [ps [arrival $name/A arrival_min_$edge]]
    set to [ps [arrival $name/Y arrival_min_$edge]]
    if {$in ne "" && $to ne "" && ($delay eq "" || $to - $in > $delay)} {
      set delay [expr {$to - $in}]
    }
  }
  set found {}
  if {$buffer_starts} {
    set found [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $found]} {
    set end [lindex [lsort -command compare_slack $found] 0]
    set start [[[$end path] start_path] pin]
    set row [join [list [ps [$end slack] 1e12] [get_full_name $start] [kind $start] [get_full_name [$end pin]]] \t]
  } else {
    set row [expr {$buffer_starts ? "\t\tuntimed\t" : "\t\t\t"}]
  }
  puts $table [join [list $name $driver [ps $delay] $row [join [downstream $inst] ,]] \t]
}
close $table
progress "buffers.tsv: [llength $holds] hold buffers"

# Chain heads: the tiles' scan_in inputs
set heads {}
foreach tile $tiles {
  foreach pin [get_pins $tile/scan_in*] {
    dict lappend heads $tile $pin
  }
}

# Worst slack of the paths that the arguments select, over all path groups.
# The timer's pin slack at a tile output misses some paths through the
# view's two clock-to-output groups (25 ps kinder at u_tile4/tile_step, FF),
# so the sweep reads paths.
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [ps [$end slack] 1e12]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Sweep the offset
set table [open $out/sweep.tsv w]
puts $table [join {step tile offset_ps setup_out hold_out setup_in hold_in hold_heads} \t]
set buffer_table [open $out/sweep_buffers.tsv w]
puts $buffer_table [join {step buffer slack_ps} \t]
foreach step $steps {
  set offsets {}
  foreach tile $tiles {
    set last [lindex [dict get $chains $tile] 0]
    foreach edge {rise fall} {
      set nominal_own [expr {([dict get $own $tile $edge min] + [dict get $own $tile $edge max]) / 2}]
      set nominal_stage [dict get $stage $edge]
      set_assigned_delay -cell -from [get_pins $last/A] -to [get_pins $last/Y] -$edge \
        [expr {$nominal_own + $step * $nominal_stage}]
      dict set offsets $tile $edge [expr {$step * $nominal_stage}]
    }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts $table [format "%s\tdesign\t\t%.3f\t%.3f\t\t\t" $step $setup $hold]
  foreach tile $tiles {
    set row [list $step $tile [ps [dict get $offsets $tile rise]]]
    foreach {side direction} {max from min from max to min to} {
      lappend row [worst_path -$direction [get_cells $tile] -path_delay $side]
    }
    lappend row [expr {[dict exists $heads $tile] ? [worst_path -to [dict get $heads $tile] -path_delay min] : ""}]
    puts $table [join $row \t]
  }
  foreach name $holds {
    puts $buffer_table [join [list $step $name [ps [get_property [get_pins $name/Y] slack_min]]] \t]
  }
  flush $table
  flush $buffer_table
  progress [format "offset %s stages: worst setup %.1f ps, worst hold %.1f ps" $step $setup $hold]
}
close $buffer_table
close $table
progress "done, $out"
