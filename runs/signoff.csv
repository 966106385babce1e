name,figure,value
odc,bench_frame_interval_cycles,576
odc,bench_gain_latency_cycles,369
odc,bench_idle_end_ns,295383
odc,bench_idle_start_ns,34959
odc,bench_steady_end_ns,504308
odc,bench_steady_start_ns,8982
odc,bench_test_end_ns,233325
odc,bench_test_start_ns,221274
odc,cell_area_um2,644782
odc,core_area_um2,1.55549e+06
odc,die_area_um2,1.61114e+06
odc,excepted_endpoints,186
odc,exceptions,12
odc,hold_slack_ns,0.069855
odc,max_delays_ns,7.2
odc,period_ns,7.2338
odc,power_mw,18.4463
odc,setup_slack_ns,0.294271
odc,synth_cells,30684
odc,timed_endpoints,27419
odc,wire_length_um,2.03165e+06
odc-153mhz,bench_frame_interval_cycles,640
odc-153mhz,bench_gain_latency_cycles,369
odc-153mhz,bench_idle_end_ns,295356
odc-153mhz,bench_idle_start_ns,34956
odc-153mhz,bench_steady_end_ns,504262
odc-153mhz,bench_steady_start_ns,8982
odc-153mhz,bench_test_end_ns,232040
odc-153mhz,bench_test_start_ns,221194
odc-153mhz,cell_area_um2,650315
odc-153mhz,core_area_um2,1.55549e+06
odc-153mhz,die_area_um2,1.61114e+06
odc-153mhz,excepted_endpoints,186
odc-153mhz,exceptions,12
odc-153mhz,hold_slack_ns,0.056276
odc-153mhz,max_delays_ns,6.5
odc-153mhz,period_ns,6.5104
odc-153mhz,power_mw,18.4962
odc-153mhz,setup_slack_ns,0.375487
odc-153mhz,synth_cells,31126
odc-153mhz,timed_endpoints,27419
odc-153mhz,wire_length_um,2.07925e+06
odc-strip64,bench_frame_interval_cycles,576
odc-strip64,bench_gain_latency_cycles,369
odc-strip64,bench_idle_end_ns,295383
odc-strip64,bench_idle_start_ns,34959
odc-strip64,bench_steady_end_ns,504308
odc-strip64,bench_steady_start_ns,8982
odc-strip64,bench_test_end_ns,233805
odc-strip64,bench_test_start_ns,221754
odc-strip64,cell_area_um2,643809
odc-strip64,core_area_um2,1.45533e+06
odc-strip64,die_area_um2,1.50919e+06
odc-strip64,excepted_endpoints,186
odc-strip64,exceptions,12
odc-strip64,hold_slack_ns,0.051298
odc-strip64,max_delays_ns,7.2
odc-strip64,period_ns,7.2338
odc-strip64,power_mw,17.1803
odc-strip64,setup_slack_ns,0.252911
odc-strip64,synth_cells,30679
odc-strip64,timed_endpoints,27151
odc-strip64,wire_length_um,2.04346e+06
