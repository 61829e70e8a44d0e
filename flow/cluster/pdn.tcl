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
#
# Each SRAM also gets M7 straps of its own, and the base and brick banks M6
# straps, since the top's 10.8 um M6 and M7 pitches fed a base bank through
# two M6 crossings and one M7 strap per net (1.94% of VDD drop at u_base0
# in the routed cluster's sign-off run 3). Base bank, 16.7 x 21.6 um at
# 3.8 mW, so 5.5 mA per net:
#   budget: 11.2 mV (1.6%) less the 6.6 mV of the rows beside the bank
#     leaves 4.6 mV from M8 to the M4 pins
#   before: 16 M5-M6 vias of 2 cuts at 5.9 ohm, one with 0.76 mA (4.5 mV),
#     behind an M6-M7 via of 1.4 ohm with 1.44 mA (2.0 mV)
#   after: M6 at 5.4 um, 32 M5-M6 vias, 5.5 mA / 32 x 5.9 ohm = 1.0 mV;
#     M5 at 3.9 ohm/um runs at most 3 um to a crossing; M7 at 4.32 um
#     meets every M6 strap within 2.2 um, through 16 M6-M7 vias
#   rebuilt on run 3's routed cluster: 1.34% of VDD drop and 1.29% of VSS
#     in the sign-off's analysis, at most 9.4 mV at an SRAM or a row
# Signals use under 4% of M7 over the center, so it takes the dense
# straps. M6 carries every signal across an SRAM column, so only the small
# banks get it: their current per um of height is 1.6 and 2.8 times the
# pools'. Widths and via arrays are the top's.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

# Base and brick banks
define_pdn_grid -name sram_small -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_small -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram_small -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid sram_small -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6}
add_pdn_connect -grid sram_small -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram_small -layers {M7 M8}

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
