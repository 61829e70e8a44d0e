# Tile supply grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid with its M7 straps as the tile's supply pins
define_pdn_grid -name tile -pins {M7}

# Followpins on the cell rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Narrow straps
# M5 and M6 also carry the read-port wiring of the context file, so these
# straps take the least width the layers allow, about 6% of M5's tracks and
# 8% of M6's. M6 repeats at M5's pitch, since most of the drop at peak power
# lies along the M5 straps between M6 crossings and in the vias at them, and
# M6 carries under 2% of the signal wiring.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.16 -pitch 5.4 -offset 1.35

# Wide straps
add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch 5.4 -offset 1.35

# Vias down the stack
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# Spread the V6 cuts, since the default array breaks the deck's V6 spacing
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
