###############################################################################
# Flat timing self-test: constraints in the form that the sign-off writes as
# effective.sdc (write_sdc, in ns and fF), written by hand. They match
# flat.sdc in mode func but for the output budget, 300 ps here against 200
# there and referenced to a register's clock pin, so that a run that reads
# this file shows a setup slack about 100 ps below one that reads flat.sdc.
###############################################################################
current_design flat_top
create_clock -name clk -period 1.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.030000 clk
set_clock_uncertainty -hold 0.010000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_input_delay 0.050000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -add_delay [get_ports {spare_in}]
set_output_delay 0.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture/CLK}] [get_ports {data_out}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture/CLK}] [get_ports {data_out}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {data_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {spare_in}]
set_load -pin_load 2.000000 [get_ports {data_out}]
