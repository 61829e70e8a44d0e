name,figure,value
dda_tile,bench_contexts,6
dda_tile,bench_cycles,19598
dda_tile,bench_peak_end_ns,17208.9
dda_tile,bench_peak_rays_per_cycle,0.052
dda_tile,bench_peak_start_ns,8648.9
dda_tile,bench_peak_steps_per_cycle,5.078
dda_tile,bench_sustained_rays_per_cycle,0.16
dda_tile,bench_sustained_steps_per_cycle,5.409
dda_tile,cell_area_um2,6691.91
dda_tile,core_area_um2,10739.3
dda_tile,die_area_um2,11252
dda_tile,excepted_endpoints,4
dda_tile,exceptions,6
dda_tile,hold_slack_ns,0.007317
dda_tile,period_ns,1
dda_tile,power_mw,11.8718
dda_tile,setup_slack_ns,0.00671
dda_tile,synth_cells,44716
dda_tile,timed_endpoints,28738
dda_tile,wire_length_um,235436
