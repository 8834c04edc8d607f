name,figure,value
pcrf_slice,bench_packed_share_permille,31
pcrf_slice,bench_sustained_rate_permille,998
pcrf_slice,cell_area_um2,1515.93
pcrf_slice,core_area_um2,2764.81
pcrf_slice,die_area_um2,3135.28
pcrf_slice,excepted_endpoints,0
pcrf_slice,exceptions,2
pcrf_slice,hold_slack_ns,0.005478
pcrf_slice,period_ns,0.87
pcrf_slice,power_mw,16.7209
pcrf_slice,setup_slack_ns,0.002937
pcrf_slice,synth_cells,6454
pcrf_slice,timed_endpoints,9603
pcrf_slice,wire_length_um,82036.8
pcrf_top,bench_converged_rate_permille,1000
pcrf_top,bench_latency_cycles,6
pcrf_top,bench_packed_share_permille,31
pcrf_top,bench_sustained_rate_permille,998
pcrf_top,cell_area_um2,3821.36
pcrf_top,core_area_um2,42515.3
pcrf_top,die_area_um2,42672.9
pcrf_top,excepted_endpoints,1278
pcrf_top,exceptions,8
pcrf_top,hold_slack_ns,0.010219
pcrf_top,max_delays_ns,10.87
pcrf_top,period_ns,0.87
pcrf_top,power_mw,157.111
pcrf_top,setup_slack_ns,0.014374
pcrf_top,synth_cells,17876
pcrf_top,timed_endpoints,20665
pcrf_top,wire_length_um,603097
pcrf_top_eco,bench_age_bound_margin_cycles,0
pcrf_top_eco,bench_converged_rate_permille,1000
pcrf_top_eco,bench_latency_cycles,6
pcrf_top_eco,bench_packed_share_permille,31
pcrf_top_eco,bench_sustained_rate_permille,997
pcrf_top_eco,cell_area_um2,3859.25
pcrf_top_eco,core_area_um2,42515.3
pcrf_top_eco,die_area_um2,42672.9
pcrf_top_eco,excepted_endpoints,1290
pcrf_top_eco,exceptions,8
pcrf_top_eco,hold_slack_ns,0.008646
pcrf_top_eco,max_delays_ns,10.87
pcrf_top_eco,period_ns,0.87
pcrf_top_eco,power_mw,157.134
pcrf_top_eco,setup_slack_ns,0.014965
pcrf_top_eco,synth_cells,18224
pcrf_top_eco,timed_endpoints,20773
pcrf_top_eco,wire_length_um,603396
