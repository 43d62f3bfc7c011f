name,figure,value
bhs_slice,bench_cycles,10276
bhs_slice,bench_latency_cycles,8
bhs_slice,bench_samples_per_cycle,1
bhs_slice,cell_area_um2,802651
bhs_slice,core_area_um2,2.99799e+06
bhs_slice,die_area_um2,3.07505e+06
bhs_slice,excepted_endpoints,11464
bhs_slice,exceptions,7
bhs_slice,hold_slack_ns,0.018197
bhs_slice,max_delays_ns,7.8125
bhs_slice,period_ns,7.8125
bhs_slice,power_mw,76.1198
bhs_slice,setup_slack_ns,0.157597
bhs_slice,synth_cells,31942
bhs_slice,timed_endpoints,37158
bhs_slice,wire_length_um,2.58091e+06
bhs_slice_133,bench_cycles,10282
bhs_slice_133,bench_latency_cycles,8
bhs_slice_133,bench_samples_per_cycle,1
bhs_slice_133,cell_area_um2,803113
bhs_slice_133,core_area_um2,2.99799e+06
bhs_slice_133,die_area_um2,3.07505e+06
bhs_slice_133,excepted_endpoints,11464
bhs_slice_133,exceptions,7
bhs_slice_133,hold_slack_ns,0.026436
bhs_slice_133,max_delays_ns,15.3315
bhs_slice_133,period_ns,7.519
bhs_slice_133,power_mw,79.0852
bhs_slice_133,setup_slack_ns,0.015781
bhs_slice_133,synth_cells,31942
bhs_slice_133,timed_endpoints,37158
bhs_slice_133,wire_length_um,2.58201e+06
bhs_slice_t5,bench_cycles,10340
bhs_slice_t5,bench_latency_cycles,8
bhs_slice_t5,bench_samples_per_cycle,1
bhs_slice_t5,cell_area_um2,903635
bhs_slice_t5,core_area_um2,3.32631e+06
bhs_slice_t5,die_area_um2,3.40744e+06
bhs_slice_t5,excepted_endpoints,12634
bhs_slice_t5,exceptions,7
bhs_slice_t5,hold_slack_ns,0.055048
bhs_slice_t5,max_delays_ns,7.8125
bhs_slice_t5,period_ns,7.8125
bhs_slice_t5,power_mw,81.7928
bhs_slice_t5,setup_slack_ns,0.131132
bhs_slice_t5,synth_cells,37790
bhs_slice_t5,timed_endpoints,40759
bhs_slice_t5,wire_length_um,3.10523e+06
bhs_slice_t5_133,bench_cycles,10349
bhs_slice_t5_133,bench_latency_cycles,8
bhs_slice_t5_133,bench_samples_per_cycle,1
bhs_slice_t5_133,cell_area_um2,903803
bhs_slice_t5_133,core_area_um2,3.32631e+06
bhs_slice_t5_133,die_area_um2,3.40744e+06
bhs_slice_t5_133,excepted_endpoints,12634
bhs_slice_t5_133,exceptions,7
bhs_slice_t5_133,hold_slack_ns,0.06161
bhs_slice_t5_133,max_delays_ns,15.3315
bhs_slice_t5_133,period_ns,7.519
bhs_slice_t5_133,power_mw,84.9649
bhs_slice_t5_133,setup_slack_ns,0.08813
bhs_slice_t5_133,synth_cells,37790
bhs_slice_t5_133,timed_endpoints,40759
bhs_slice_t5_133,wire_length_um,3.10595e+06
