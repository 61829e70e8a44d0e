# Cluster constraints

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
if {$mode ni {func shift flow}} {
  error "dda_cluster.sdc: unknown mode $mode"
}

# Core clock
if {$mode in {func flow}} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have only a typical view, so they take twice the derate
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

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
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets refer to a register at the mean clock arrival, taken from
# the clock arrivals of the moment the constraints are read. The sign-off
# reads the parasitics first and holds one corner a session, taking at
# each the register nearest that corner's mean (at_mean_arrival). Until
# run 13 the flow's routed stages read the constraints before any wire,
# and took the register nearest the mean at SS and FF together: in run 11
# that register sat 13.5 ps below the SS mean once the wires were read, so
# the flow read every path from an input 13.5 ps shorter than the sign-off
# did. Read after the wires, on run 11's layout, the register launches
# upd_data[47] at 741.5 ps against the sign-off's 741.4, and the flow reads
# the sign-off's +6.1 ps there. The flow's stages now read the constraints
# on their parasitics (read_constraints_again in flow/cluster/common.tcl),
# and in the flow the budgets refer to the register nearest the SS mean,
# the sign-off's own at SS; the minimum budgets move by as far as that
# register sits from the FF mean, toward the side that reads hold the
# earlier, so that hold is read no later than the sign-off reads it at
# either corner (flow_budget_reference).
proc flow_budget_reference {clock setup_corner hold_corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list [list -clock $name] 0.0]
  }
  # A session of one corner takes it for both, as at_mean_arrival does
  if {[dict size $means] == 1} {
    set setup_corner [lindex [dict keys $means] 0]
    set hold_corner $setup_corner
  }
  foreach corner [list $setup_corner $hold_corner] {
    if {![dict exists $means $corner]} {
      error "dda_cluster.sdc: $name has no mean arrival at $corner, only at [dict keys $means]"
    }
  }
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $setup_corner] || ![dict exists $rising $name $hold_corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $setup_corner] - [dict get $means $setup_corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin [dict get $rising $name $hold_corner]]
  }
  if {![llength $ranked]} {
    error "dda_cluster.sdc: $name reaches no register upright at $setup_corner and $hold_corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin hold_time
  # A session that reads the constraints again keeps the last register
  array unset ::clock_arrival::chosen $name,*
  set ::clock_arrival::chosen($name,$label) $pin
  set lag [sta::time_sta_ui [expr {$hold_time - [dict get $means $hold_corner]}]]
  return [list [list -clock $name -reference_pin $pin] $lag]
}
if {$mode eq "flow"} {
  lassign [flow_budget_reference clk slow fast] core core_lag
  lassign [flow_budget_reference pclk slow fast] apb apb_lag
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
  set core_lag 0.0
  set apb_lag 0.0
}
# Minimum budgets: inputs launch no later, and outputs are required no
# earlier, than at the sign-off's register at either corner
set core_in_min [expr {min(0.0, -$core_lag)}]
set core_out_min [expr {min(0.0, $core_lag)}]
set apb_in_min [expr {min(0.0, -$apb_lag)}]
set apb_out_min [expr {min(0.0, $apb_lag)}]

# Ray input, north edge
set_input_delay {*}$core -max 450 [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$core -min $core_in_min [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$core -max 450 [get_ports ray_ready]
set_output_delay {*}$core -min $core_out_min [get_ports ray_ready]

# Interval output, south edge
set_output_delay {*}$core -max 400 [get_ports {ivl_valid ivl_data[*]}]
set_output_delay {*}$core -min $core_out_min [get_ports {ivl_valid ivl_data[*]}]
set_input_delay {*}$core -max 400 [get_ports ivl_ready]
set_input_delay {*}$core -min $core_in_min [get_ports ivl_ready]

# Update stream, south edge
set_input_delay {*}$core -max 500 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -min $core_in_min [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 500 [get_ports upd_ready]
set_output_delay {*}$core -min $core_out_min [get_ports upd_ready]

# APB, west edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min $apb_in_min $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min $apb_out_min $apb_outputs

# Scan chains 0 to 18 on clk, 19 on pclk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min $core_in_min $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min $core_out_min $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min $apb_in_min [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min $apb_out_min [get_ports {scan_out[19]}]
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

# Resets
# In func, rst_n and presetn are asynchronous and enter two-flop
# synchronizers, so they keep a one-cycle bound and no hold check. In shift
# mode test_mode bypasses both synchronizers, and each pin reaches its reset
# stages as data. Both pins are held high for the whole shift. With rst_n
# high every flop takes SI, so shift mode holds it at 1 like scan_en.
# presetn keeps the bound and no hold check, as it is steady during a shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports rst_n]
  set async_resets [get_ports presetn]
} else {
  set async_resets [get_ports {rst_n presetn}]
}
set_max_delay 1000 -ignore_clock_latency -from $async_resets
# Synchronized in func and steady during a shift, so no hold check.
set_false_path -hold -from $async_resets

# Clock crossings
# clk and pclk are asynchronous. Every crossing is a four-phase handshake or
# a synchronized flag, so each path keeps a bound of one core cycle and no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous, as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
