name,figure,value
odc,bench_frame_interval_cycles,576
odc,bench_gain_latency_cycles,369
odc,bench_idle_end_ns,295383
odc,bench_idle_start_ns,34959
odc,bench_steady_end_ns,504308
odc,bench_steady_start_ns,8982
odc,bench_test_end_ns,678405
odc,bench_test_start_ns,666354
odc,cell_area_um2,650101
odc,core_area_um2,1.55549e+06
odc,die_area_um2,1.61114e+06
odc,excepted_endpoints,186
odc,exceptions,12
odc,hold_slack_ns,0.050972
odc,max_delays_ns,7.2
odc,period_ns,7.2338
odc,power_mw,18.492
odc,setup_slack_ns,0.312342
odc,synth_cells,30715
odc,timed_endpoints,27501
odc,wire_length_um,2.13239e+06
odc-153mhz,bench_frame_interval_cycles,640
odc-153mhz,bench_gain_latency_cycles,369
odc-153mhz,bench_idle_end_ns,295356
odc-153mhz,bench_idle_start_ns,34956
odc-153mhz,bench_steady_end_ns,504262
odc-153mhz,bench_steady_start_ns,8982
odc-153mhz,bench_test_end_ns,677200
odc-153mhz,bench_test_start_ns,666354
odc-153mhz,cell_area_um2,652721
odc-153mhz,core_area_um2,1.55549e+06
odc-153mhz,die_area_um2,1.61114e+06
odc-153mhz,excepted_endpoints,186
odc-153mhz,exceptions,12
odc-153mhz,hold_slack_ns,0.058518
odc-153mhz,max_delays_ns,6.5
odc-153mhz,period_ns,6.5104
odc-153mhz,power_mw,18.4727
odc-153mhz,setup_slack_ns,0.428009
odc-153mhz,synth_cells,31316
odc-153mhz,timed_endpoints,27501
odc-153mhz,wire_length_um,2.02557e+06
odc-strip64,bench_frame_interval_cycles,576
odc-strip64,bench_gain_latency_cycles,369
odc-strip64,bench_idle_end_ns,295383
odc-strip64,bench_idle_start_ns,34959
odc-strip64,bench_steady_end_ns,504308
odc-strip64,bench_steady_start_ns,8982
odc-strip64,bench_test_end_ns,678845
odc-strip64,bench_test_start_ns,666794
odc-strip64,cell_area_um2,653619
odc-strip64,core_area_um2,1.45533e+06
odc-strip64,die_area_um2,1.50919e+06
odc-strip64,excepted_endpoints,186
odc-strip64,exceptions,12
odc-strip64,hold_slack_ns,0.062045
odc-strip64,max_delays_ns,7.2
odc-strip64,period_ns,7.2338
odc-strip64,power_mw,17.3002
odc-strip64,setup_slack_ns,0.190722
odc-strip64,synth_cells,30743
odc-strip64,timed_endpoints,27233
odc-strip64,wire_length_um,2.19454e+06
