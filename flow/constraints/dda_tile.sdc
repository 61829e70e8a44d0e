# Tile constraints

source /opt/signoff/sdc.tcl

# Pick the mode
if {[info exists ::mode]} {
  set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
# The flow's own mode, flow, times func but leaves scan_en and test_mode
# free, so that hold repair covers the shift paths through every clock gate.
# The timing views are written in mode view, which is flow with the scan
# ports timed as well, so that one view serves the cluster in both modes.
if {$mode ni {func shift flow view}} {
  error "dda_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode in {func flow view}} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode by mode, so that functional paths see the
# capture values and shift paths the shift values.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
# Timing views are written without the driving cell, which the model would
# otherwise count into every arc.
# An input constraint in the view is a single value, taken at the input
# slew given here, so the views assume the cluster's budget for the slew
# at a tile pin, which the cluster's flow holds as a limit.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
  set pin_slew [dict get {slow 80 typical 60 fast 45} $::env(VIEW_CORNER)]
  set_input_transition $pin_slew [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Spine inputs: reset, dispatch, memory return and interval credit
set spine_inputs [get_ports {rst disp_valid disp_kind[*] disp_data[*] ret_valid ret_context[*] ret_data[*] ret_base[*] tile_ivl_credit}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Spine outputs: queue credit, memory request, intervals and steps
set spine_outputs [get_ports {queue_credit req_valid req_kind req_context[*] req_addr[*] tile_ivl_valid tile_ivl_data[*] tile_step}]
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "func"} {
  # Scan data moves only in shift mode, where these paths are timed.
  set_false_path -from [get_ports {scan_in[*]}]
  # Scan data moves only in shift mode, where these paths are timed.
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
  # Shift runs at 10 ns, so the flow checks only hold on scan paths.
  set_false_path -setup -from [get_ports {scan_in[*] scan_en}]
  # Shift runs at 10 ns, so the flow checks only hold on scan paths.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
