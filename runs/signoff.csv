name,figure,value
mvm,bench_block_cycles,122
mvm,bench_response_latency,5
mvm,bench_steady_end_ns,941032
mvm,bench_steady_start_ns,63448
mvm,cell_area_um2,1.78696e+06
mvm,core_area_um2,3.38271e+06
mvm,die_area_um2,3.4656e+06
mvm,excepted_endpoints,37282
mvm,exceptions,9
mvm,hold_slack_ns,0.039355
mvm,max_delays_ns,7.5
mvm,period_ns,7.518
mvm,power_mw,33.9151
mvm,setup_slack_ns,0.152886
mvm,synth_cells,64732
mvm,timed_endpoints,133474
mvm,wire_length_um,8.65966e+06
