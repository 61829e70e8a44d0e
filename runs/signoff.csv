name,figure,value
dda_cluster,bench_contexts,6
dda_cluster,bench_cycles,19598
dda_cluster,bench_peak_end_ns,17208.9
dda_cluster,bench_peak_rays_per_cycle,0.052
dda_cluster,bench_peak_start_ns,8648.9
dda_cluster,bench_peak_steps_per_cycle,5.078
dda_cluster,bench_sustained_rays_per_cycle,0.16
dda_cluster,bench_sustained_steps_per_cycle,5.409
dda_cluster,cell_area_um2,6844.11
dda_cluster,core_area_um2,174544
dda_cluster,die_area_um2,175556
dda_cluster,excepted_endpoints,308
dda_cluster,exceptions,13
dda_cluster,hold_slack_ns,0.008648
dda_cluster,max_delays_ns,1
dda_cluster,period_ns,1
dda_cluster,power_mw,128.054
dda_cluster,setup_slack_ns,0.00066
dda_cluster,sustained_steps_per_cycle,5.409
dda_cluster,synth_cells,31673
dda_cluster,timed_endpoints,42335
dda_cluster,wire_length_um,1.12389e+06
dda_tile,bench_contexts,6
dda_tile,bench_cycles,19598
dda_tile,bench_peak_end_ns,17208.9
dda_tile,bench_peak_rays_per_cycle,0.052
dda_tile,bench_peak_start_ns,8648.9
dda_tile,bench_peak_steps_per_cycle,5.078
dda_tile,bench_sustained_rays_per_cycle,0.16
dda_tile,bench_sustained_steps_per_cycle,5.409
dda_tile,cell_area_um2,6422.32
dda_tile,core_area_um2,10743.3
dda_tile,die_area_um2,11261.7
dda_tile,excepted_endpoints,4
dda_tile,exceptions,6
dda_tile,hold_slack_ns,0.005282
dda_tile,period_ns,1
dda_tile,power_mw,9.8562
dda_tile,setup_slack_ns,0.020066
dda_tile,synth_cells,44981
dda_tile,timed_endpoints,28758
dda_tile,wire_length_um,234071
