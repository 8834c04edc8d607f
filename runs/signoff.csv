name,figure,value
pcrf_slice,bench_packed_share_permille,31
pcrf_slice,bench_sustained_rate_permille,998
pcrf_slice,cell_area_um2,1486.75
pcrf_slice,core_area_um2,3220.84
pcrf_slice,die_area_um2,3592.15
pcrf_slice,excepted_endpoints,0
pcrf_slice,exceptions,2
pcrf_slice,hold_slack_ns,0.010162
pcrf_slice,period_ns,0.952
pcrf_slice,power_mw,32.502
pcrf_slice,setup_slack_ns,0.021166
pcrf_slice,synth_cells,6444
pcrf_slice,timed_endpoints,9550
pcrf_slice,wire_length_um,80011.3
