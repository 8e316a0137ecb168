name,figure,value
qsr_slice,bench_context_latency_cycles,5
qsr_slice,bench_device_image_cycles,498
qsr_slice,bench_idle_end_ns,6769
qsr_slice,bench_idle_start_ns,6169
qsr_slice,bench_save_end_ns,7275
qsr_slice,bench_save_start_ns,6778
qsr_slice,cell_area_um2,7168.65
qsr_slice,core_area_um2,18923.7
qsr_slice,die_area_um2,20155.4
qsr_slice,excepted_endpoints,0
qsr_slice,exceptions,4
qsr_slice,hold_slack_ns,0.009178
qsr_slice,period_ns,1
qsr_slice,power_mw,29.2781
qsr_slice,setup_slack_ns,0.000306
qsr_slice,synth_cells,42968
qsr_slice,timed_endpoints,32398
qsr_slice,wire_length_um,693538
qsr_top,bench_context_latency_cycles,5
qsr_top,bench_device_image_cycles,498
qsr_top,bench_idle_end_ns,6769
qsr_top,bench_idle_start_ns,6169
qsr_top,bench_save_end_ns,7275
qsr_top,bench_save_start_ns,6778
qsr_top,cell_area_um2,11690.2
qsr_top,core_area_um2,127189
qsr_top,die_area_um2,130474
qsr_top,excepted_endpoints,2280
qsr_top,exceptions,18
qsr_top,hold_slack_ns,0.002442
qsr_top,max_delays_ns,1
qsr_top,period_ns,1
qsr_top,power_mw,169.404
qsr_top,setup_slack_ns,-0.111133
qsr_top,synth_cells,63259
qsr_top,timed_endpoints,49397
qsr_top,wire_length_um,1.08616e+06
