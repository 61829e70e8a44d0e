# Cluster power grid

source [file join [file dirname [info script]] common.tcl]
read_db $build/2_2_pins.odb
set block [ord::get_db_block]

# Supply nets of every cell, tile and SRAM
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. The top's own cells get followpins, M5 and M6 straps and M7
# straps outside the tiles. M5 runs at half the M6 pitch: with 10.8 um, the
# row pieces in the SRAM pin channels were fed along their rails from a
# single strap pair up to 9 um away (2.3% of drop at a clock buffer in the
# routed cluster's sign-off run 2). M8 and M9 meshes span the whole die and carry
# only power. The M9 mesh has five VDD and VSS pairs per 50 um bump pitch
# (strap centers at 2.5 and 7.5 um modulo 10), so that every 16 um bump
# footprint covers straps of both nets; bumps.py takes its feed points from
# the same rule, and the check at the end holds the two together.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 at wider cut pitches, since
# pdngen's default arrays break the kit's via spacing rules there
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M4 supply pins joined by M5 straps of their own. Rows stop 2 um
# from an SRAM (the floorplan's halo); the top's straps stop 1 um from it,
# so that they cross the rails of the first row. With both at 2 um the
# straps over an SRAM column ended 0.1 um short of that row's rail, which
# was then fed along the rail from 30 um away (6.2% of drop in the routed
# cluster's sign-off run 2).
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles: their M7 supply straps are joined to the M8 mesh at every crossing
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {dda_tile} \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# Hold the bump map to this die and its feed points to the M9 mesh
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set die_size [format "%.3f x %.3f" [um [$die xMax]] [um [$die yMax]]]
set points [open [file join [file dirname [info script]] bump_sources.csv]]
set missed 0
set checked 0
while {[gets $points line] >= 0} {
  if {[regexp {^# die (.*) um} $line -> bump_die] && $bump_die ne $die_size} {
    error "bump map is for a die of $bump_die um, not $die_size um: run make cluster-bumps"
  }
  if {[string match "#*" $line] || [string match "bump,*" $line]} {
    continue
  }
  lassign [split $line ,] bump net x y layer
  set px [dbu $x]
  set py [dbu $y]
  set found 0
  foreach strap $straps($net) {
    lassign $strap xl yl xh yh
    if {$xl <= $px && $px <= $xh && $yl <= $py && $py <= $yh} {
      set found 1
      break
    }
  }
  incr checked
  if {!$found} {
    puts "bump $bump: no $net strap on $layer at $x $y"
    incr missed
  }
}
close $points
if {![info exists bump_die]} {
  error "bump map names no die size: run make cluster-bumps"
}
if {$missed > 0} {
  error "$missed of $checked bump feed points miss the M9 mesh"
}
puts "bump feed points on the M9 mesh: $checked"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_3_pdn.odb
