name,figure,value
mvm,bench_block_cycles,122
mvm,bench_response_latency,5
mvm,bench_steady_end_ns,941032
mvm,bench_steady_start_ns,63448
mvm,cell_area_um2,1.69628e+06
mvm,core_area_um2,3.38271e+06
mvm,die_area_um2,3.4656e+06
mvm,excepted_endpoints,37282
mvm,exceptions,9
mvm,hold_slack_ns,0.125296
mvm,max_delays_ns,7.5
mvm,period_ns,7.518
mvm,power_mw,73.5098
mvm,setup_slack_ns,0.058971
mvm,synth_cells,69757
mvm,timed_endpoints,133174
mvm,wire_length_um,8.4908e+06
