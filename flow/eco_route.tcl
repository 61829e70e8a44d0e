# Routing helpers for the routing ECOs
#
# A cell placed or moved in an ECO can take the access points of its
# neighbours' pins. The router then stops on a pin of an untouched net
# (DRT-1231, "does not have access point"), so the wires of every net on a
# cell within the margin of a changed cell are routed again too.

# Signal and clock nets on cells whose boxes come within margin_um of a
# changed cell, by a bin search over the block's cells
proc eco_neighbour_nets {block changed margin_um} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set margin [expr {int($margin_um * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set nets {}
  foreach cell $changed {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach inst [dict get $bins $bx,$by] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
              continue
            }
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# Nets taken up after an earlier try of the stage stopped on DRT-1231
proc eco_extra_nets {extra_file} {
  if {![file exists $extra_file]} {
    return {}
  }
  set handle [open $extra_file]
  set nets [split [string trim [read $handle]] \n]
  close $handle
  return $nets
}

# Detailed route of an ECO. Where the router stops on a pin without an
# access point (DRT-1231) of a net that the ECO did not touch, the net is
# added to extra_file and the stage ends with an error, so that its next
# try, in a new session, takes that net's wires up too. A route that leaves
# violations ends the stage: in run 3 a tile ECO that stopped so on its
# scan-enable net left 965 spacing violations once that net was routed
# again, in the same session and in a new one alike, and the router did not
# report it as an error (the tile's fix moved before routing).
proc eco_detailed_route {block drc_report extra_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} result]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $result] || [llength $pins] == 0} {
      error "eco: detailed route failed: $result"
    }
    set handle [open $extra_file a]
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        close $handle
        error "eco: DRT-1231 on $pin, whose cell is not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts $handle [$net getName]
      puts "eco: DRT-1231 on $pin, net [$net getName] goes to the next try"
    }
    close $handle
    error "eco: DRT-1231; the stage runs again with the nets in $extra_file"
  }
  set handle [open $drc_report]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
  if {$violations > 0} {
    error "eco: $violations routing violations remain ($drc_report)"
  }
}
