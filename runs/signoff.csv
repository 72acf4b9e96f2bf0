name,figure,value
jujuy_sf,bench_latency_cycles,525
jujuy_sf,bench_seed_cycles,453
jujuy_sf,bench_workload_end_ns,353410
jujuy_sf,bench_workload_start_ns,93008
jujuy_sf,cell_area_um2,706956
jujuy_sf,core_area_um2,3.24528e+06
jujuy_sf,die_area_um2,3.43705e+06
jujuy_sf,excepted_endpoints,492
jujuy_sf,exceptions,24
jujuy_sf,hold_slack_ns,0.063625
jujuy_sf,max_delays_ns,7.518
jujuy_sf,period_ns,7.518
jujuy_sf,power_mw,103.041
jujuy_sf,setup_slack_ns,0.480902
jujuy_sf,synth_cells,30380
jujuy_sf,timed_endpoints,63837
jujuy_sf,wire_length_um,2.84567e+06
