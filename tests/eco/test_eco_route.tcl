# Self-test of the routing ECO helpers in flow/eco_route.tcl, in plain tclsh
#
# The router and the database are stubbed: each case sets what the stubbed
# detailed_route prints, whether it fails, and what DRC report it leaves,
# and checks that eco_detailed_route passes a clean route, names the net of
# a pin without access point for the next try, and fails a route that leaves
# violations or stops on any other error.
#
# usage: tclsh tests/eco/test_eco_route.tcl

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow eco_route.tcl]

# Stubs for the logger, the router and the database objects
namespace eval utl {
  variable captured ""
  proc teeStringBegin {} { variable captured; set captured "" }
  proc teeStringEnd {} { variable captured; return $captured }
}
set ::route_log ""
set ::route_error ""
set ::report_text ""
proc detailed_route {args} {
  set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  set handle [open $report w]
  puts -nonewline $handle $::report_text
  close $handle
  set utl::captured $::route_log
  if {$::route_error ne ""} {
    error $::route_error
  }
}
proc fake_block {method args} {
  switch -- $method {
    findInst { return [expr {[lindex $args 0] eq {u_a/b\[6\]$_SDFF_PP0_} ? "fake_inst" : "NULL"}] }
  }
}
proc fake_inst {method args} { return fake_iterm }
proc fake_iterm {method args} { return fake_net }
proc fake_net {method args} { return net3529 }

set dir [file join [pwd] build eco_route_test]
file mkdir $dir
set report [file join $dir drc.rpt]
set extra [file join $dir extra_nets.txt]
set failures 0
proc expect {name outcome body} {
  global failures
  set failed [catch {uplevel 1 $body} result]
  set got [expr {$failed ? "error" : "ok"}]
  if {$got ne $outcome} {
    puts "FAIL $name: expected $outcome, got $got ($result)"
    incr failures
  } else {
    puts "pass $name: $got[expr {$failed ? " ($result)" : ""}]"
  }
}

# A clean route passes
file delete -force $extra
set ::route_log "done"
set ::route_error ""
set ::report_text ""
expect clean ok { eco_detailed_route fake_block $report $extra }

# Violations left in the report fail the stage
set ::report_text "violation type: Short\n\tsrcs: net:a net:b\nviolation type: Lef58SpacingEndOfLine\n"
expect violations error { eco_detailed_route fake_block $report $extra }

# A stop on DRT-1231 names the net for the next try and fails this one
set ::report_text ""
set ::route_log {[ERROR DRT-1231] Pin u_a/b\[6\]$_SDFF_PP0_/SE does not have access point}
set ::route_error "DRT-1231"
expect drt1231 error { eco_detailed_route fake_block $report $extra }
if {![file exists $extra] || [string trim [read [open $extra]]] ne "net3529"} {
  puts "FAIL drt1231: net3529 not written to $extra"
  incr failures
} else {
  puts "pass drt1231: net3529 named for the next try"
}
expect extra_nets ok {
  if {[eco_extra_nets $extra] ne "net3529"} { error "read [eco_extra_nets $extra]" }
}

# Any other router error fails the stage
set ::route_log "something else"
set ::route_error "DRT-0001"
expect other_error error { eco_detailed_route fake_block $report $extra }

if {$failures > 0} {
  puts "ECO ROUTE TEST FAIL: $failures cases"
  exit 1
}
puts "ECO ROUTE TEST PASS"
