name,figure,value
qsr_slice,bench_context_latency_cycles,5
qsr_slice,bench_device_image_cycles,498
qsr_slice,bench_idle_end_ns,6769
qsr_slice,bench_idle_start_ns,6169
qsr_slice,bench_save_end_ns,7275
qsr_slice,bench_save_start_ns,6778
qsr_slice,cell_area_um2,7697.45
qsr_slice,core_area_um2,18923.7
qsr_slice,die_area_um2,20155.4
qsr_slice,excepted_endpoints,0
qsr_slice,exceptions,4
qsr_slice,hold_slack_ns,-0.014494
qsr_slice,period_ns,1
qsr_slice,power_mw,30.3159
qsr_slice,setup_slack_ns,-0.395256
qsr_slice,synth_cells,43301
qsr_slice,timed_endpoints,31646
qsr_slice,wire_length_um,733402
