# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan flop of each flavor
proc scan_master {db suffix} {
  set master [$db findMaster SDFHx1_ASAP7_75t_$suffix]
  if {$master eq "NULL"} {
    error "scan_swap: no SDFHx1_ASAP7_75t_$suffix"
  }
  return $master
}

# Replace every plain flop
# DFFHQN has the pins of SDFHx1 less SE and SI. odb swaps only between equal
# pin lists, so each flop is rebuilt under its own name on its own nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $name]} {
    continue
  }
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [scan_master $db $suffix] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend others "[$inst getName] ($name)"
  }
}

# Stop on any flop that has no scan twin
if {[llength $others]} {
  error "scan_swap: [llength $others] registers without a scan twin: [lrange $others 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFHx1"
