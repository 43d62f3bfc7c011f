name,figure,value
bhs_slice,bench_cycles,10276
bhs_slice,bench_latency_cycles,8
bhs_slice,bench_samples_per_cycle,1
bhs_slice,cell_area_um2,809331
bhs_slice,core_area_um2,2.99799e+06
bhs_slice,die_area_um2,3.07505e+06
bhs_slice,excepted_endpoints,11458
bhs_slice,exceptions,7
bhs_slice,hold_slack_ns,0.062983
bhs_slice,max_delays_ns,7.8125
bhs_slice,period_ns,7.8125
bhs_slice,power_mw,67.5856
bhs_slice,setup_slack_ns,0.149804
bhs_slice,synth_cells,32423
bhs_slice,timed_endpoints,37235
bhs_slice,wire_length_um,2.6014e+06
bhs_slice_133,bench_cycles,10282
bhs_slice_133,bench_latency_cycles,8
bhs_slice_133,bench_samples_per_cycle,1
bhs_slice_133,cell_area_um2,809821
bhs_slice_133,core_area_um2,2.99799e+06
bhs_slice_133,die_area_um2,3.07505e+06
bhs_slice_133,excepted_endpoints,11458
bhs_slice_133,exceptions,7
bhs_slice_133,hold_slack_ns,0.064332
bhs_slice_133,max_delays_ns,15.3315
bhs_slice_133,period_ns,7.519
bhs_slice_133,power_mw,70.2206
bhs_slice_133,setup_slack_ns,0.081378
bhs_slice_133,synth_cells,32423
bhs_slice_133,timed_endpoints,37235
bhs_slice_133,wire_length_um,2.60234e+06
bhs_slice_t5,bench_cycles,10340
bhs_slice_t5,bench_latency_cycles,8
bhs_slice_t5,bench_samples_per_cycle,1
bhs_slice_t5,cell_area_um2,931673
bhs_slice_t5,core_area_um2,3.32631e+06
bhs_slice_t5,die_area_um2,3.40744e+06
bhs_slice_t5,excepted_endpoints,12622
bhs_slice_t5,exceptions,7
bhs_slice_t5,hold_slack_ns,0.055492
bhs_slice_t5,max_delays_ns,7.8125
bhs_slice_t5,period_ns,7.8125
bhs_slice_t5,power_mw,70.1657
bhs_slice_t5,setup_slack_ns,0.122911
bhs_slice_t5,synth_cells,38225
bhs_slice_t5,timed_endpoints,40833
bhs_slice_t5,wire_length_um,3.18931e+06
bhs_slice_t5_133,bench_cycles,10349
bhs_slice_t5_133,bench_latency_cycles,8
bhs_slice_t5_133,bench_samples_per_cycle,1
bhs_slice_t5_133,cell_area_um2,925317
bhs_slice_t5_133,core_area_um2,3.32631e+06
bhs_slice_t5_133,die_area_um2,3.40744e+06
bhs_slice_t5_133,excepted_endpoints,12622
bhs_slice_t5_133,exceptions,7
bhs_slice_t5_133,hold_slack_ns,0.050449
bhs_slice_t5_133,max_delays_ns,15.3315
bhs_slice_t5_133,period_ns,7.519
bhs_slice_t5_133,power_mw,72.8438
bhs_slice_t5_133,setup_slack_ns,0.081183
bhs_slice_t5_133,synth_cells,38225
bhs_slice_t5_133,timed_endpoints,40836
bhs_slice_t5_133,wire_length_um,3.17648e+06
