# Flat timing self-test constraints

# Pick the mode
if {[info exists ::mode]} {
  set mode $::mode
} else {
  set mode func
}
if {$mode ni {func open}} {
  error "flat.sdc: unknown mode $mode"
}

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ports
# Mode open leaves data_in without an input delay, so that the register
# behind it is an unconstrained endpoint.
if {$mode eq "func"} {
  set_input_delay -max 200 -clock clk [get_ports data_in]
  set_input_delay -min 50 -clock clk [get_ports data_in]
}
set_input_delay 0 -clock clk [get_ports spare_in]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {data_in spare_in}]
set_output_delay -max 200 -clock clk [get_ports data_out]
set_output_delay -min 0 -clock clk [get_ports data_out]
set_load 2 [get_ports data_out]
