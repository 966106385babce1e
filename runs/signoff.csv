name,figure,value
odc,bench_frame_interval_cycles,576
odc,bench_gain_latency_cycles,369
odc,bench_idle_end_ns,293430
odc,bench_idle_start_ns,33006
odc,bench_steady_end_ns,504308
odc,bench_steady_start_ns,8982
odc,cell_area_um2,596486
odc,core_area_um2,1.55403e+06
odc,die_area_um2,1.60964e+06
odc,excepted_endpoints,184
odc,exceptions,12
odc,hold_slack_ns,0.062172
odc,max_delays_ns,7.2
odc,period_ns,7.2338
odc,power_mw,20.7034
odc,setup_slack_ns,0.308343
odc,synth_cells,28030
odc,timed_endpoints,25559
odc,wire_length_um,1.68925e+06
