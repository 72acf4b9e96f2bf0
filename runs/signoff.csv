name,figure,value
jujuy_sf,bench_latency_cycles,525
jujuy_sf,bench_seed_cycles,453
jujuy_sf,bench_workload_end_ns,315233
jujuy_sf,bench_workload_start_ns,84268
jujuy_sf,cell_area_um2,739413
jujuy_sf,core_area_um2,3.24528e+06
jujuy_sf,die_area_um2,3.43705e+06
jujuy_sf,excepted_endpoints,516
jujuy_sf,exceptions,24
jujuy_sf,hold_slack_ns,0.085638
jujuy_sf,max_delays_ns,6.667
jujuy_sf,period_ns,6.667
jujuy_sf,power_mw,114.04
jujuy_sf,setup_slack_ns,0.498247
jujuy_sf,synth_cells,31632
jujuy_sf,timed_endpoints,67783
jujuy_sf,wire_length_um,2.98944e+06
jujuy_sf_short,bench_latency_cycles,525
jujuy_sf_short,bench_seed_cycles,453
jujuy_sf_short,bench_workload_end_ns,315233
jujuy_sf_short,bench_workload_start_ns,84268
jujuy_sf_short,cell_area_um2,743675
jujuy_sf_short,core_area_um2,2.85708e+06
jujuy_sf_short,die_area_um2,3.03925e+06
jujuy_sf_short,excepted_endpoints,516
jujuy_sf_short,exceptions,24
jujuy_sf_short,hold_slack_ns,0.085926
jujuy_sf_short,max_delays_ns,6.667
jujuy_sf_short,period_ns,6.667
jujuy_sf_short,power_mw,114.406
jujuy_sf_short,setup_slack_ns,0.229802
jujuy_sf_short,synth_cells,31632
jujuy_sf_short,timed_endpoints,67787
jujuy_sf_short,wire_length_um,3.07874e+06
