# Clock tree paths of a timing view, for the flow and the report scripts

# The rise delay of a clock-tree-path arc (min_clock_tree_path or
# max_clock_tree_path) of the clock pin CLOCK in the Liberty TEXT of a view,
# at SLEW ps of the clock pin. Up to run 12 the arc was one value, taken
# at a 0 ps edge, which is returned as it is; from run 13 it is a table by
# the clock pin's slew (view_merge_clock_slews), read by linear
# interpolation, and beyond its ends by the nearest segment. Stops where
# the arc is missing or unreadable.
proc view_tree_path {text clock type slew} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "views: no pin $clock in the view"
  }
  set pin [string range $text $start end]
  set at [string first "timing_type : $type;" $pin]
  if {$at < 0} {
    error "views: no $type at pin $clock"
  }
  set arc [string range $pin $at end]
  if {[regexp {^[^\}]*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $arc -> value]} {
    return $value
  }
  if {![regexp {^[^\}]*?cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $arc -> index values]} {
    error "views: the $type arc of $clock is neither a value nor a table by slew"
  }
  set index [lmap value [split $index ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "views: the $type arc of $clock has [llength $values] values for [llength $index] slews"
  }
  set k 0
  while {$k < [llength $index] - 2 && $slew > [lindex $index [expr {$k + 1}]]} {
    incr k
  }
  lassign [lrange $index $k [expr {$k + 1}]] x0 x1
  lassign [lrange $values $k [expr {$k + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
