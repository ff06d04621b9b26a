name,figure,value
engine,bench_lock_commit_cycles,7
engine,bench_lookup_latency_cycles,9
engine,bench_slice_lookup_gps,2.9806
engine,cell_area_um2,1877.09
engine,core_area_um2,73538.5
engine,die_area_um2,75113.5
engine,excepted_endpoints,352
engine,exceptions,8
engine,hold_slack_ns,0.007027
engine,max_delays_ns,10.671
engine,period_ns,0.671
engine,power_mw,679.459
engine,setup_slack_ns,0.051697
engine,synth_cells,7076
engine,timed_endpoints,14428
engine,wire_length_um,122956
engine-final,bench_lock_commit_cycles,7
engine-final,bench_lookup_latency_cycles,9
engine-final,bench_slice_lookup_gps,2.9806
engine-final,cell_area_um2,1805.56
engine-final,core_area_um2,73538.5
engine-final,die_area_um2,75113.5
engine-final,excepted_endpoints,352
engine-final,exceptions,8
engine-final,hold_slack_ns,0.00832
engine-final,max_delays_ns,10.671
engine-final,period_ns,0.671
engine-final,power_mw,687.381
engine-final,setup_slack_ns,0.047199
engine-final,synth_cells,7076
engine-final,timed_endpoints,14428
engine-final,wire_length_um,121218
engine-metal,bench_lock_commit_cycles,7
engine-metal,bench_lookup_latency_cycles,9
engine-metal,bench_slice_lookup_gps,2.9806
engine-metal,cell_area_um2,1837.08
engine-metal,core_area_um2,73538.5
engine-metal,die_area_um2,75113.5
engine-metal,excepted_endpoints,352
engine-metal,exceptions,8
engine-metal,hold_slack_ns,0.008481
engine-metal,max_delays_ns,10.671
engine-metal,nets_rerouted_past_eco,0
engine-metal,period_ns,0.671
engine-metal,power_mw,679.41
engine-metal,setup_slack_ns,0.038377
engine-metal,synth_cells,7098
engine-metal,timed_endpoints,14418
engine-metal,wire_length_um,123685
engine-metal-final,bench_lock_commit_cycles,7
engine-metal-final,bench_lookup_latency_cycles,9
engine-metal-final,bench_slice_lookup_gps,2.9806
engine-metal-final,cell_area_um2,1834.22
engine-metal-final,core_area_um2,73538.5
engine-metal-final,die_area_um2,75113.5
engine-metal-final,excepted_endpoints,352
engine-metal-final,exceptions,8
engine-metal-final,hold_slack_ns,0.009357
engine-metal-final,max_delays_ns,10.671
engine-metal-final,nets_rerouted_past_eco,0
engine-metal-final,period_ns,0.671
engine-metal-final,power_mw,687.576
engine-metal-final,setup_slack_ns,0.051657
engine-metal-final,synth_cells,7098
engine-metal-final,timed_endpoints,14418
engine-metal-final,wire_length_um,121812
rebalancer,bench_lock_commit_cycles,7
rebalancer,bench_lookup_latency_cycles,9
rebalancer,bench_slice_lookup_gps,2.9806
rebalancer,cell_area_um2,5827.71
rebalancer,core_area_um2,13385.6
rebalancer,die_area_um2,13634.3
rebalancer,excepted_endpoints,0
rebalancer,exceptions,2
rebalancer,hold_slack_ns,0.004828
rebalancer,period_ns,0.671
rebalancer,power_mw,31.2975
rebalancer,setup_slack_ns,0.017071
rebalancer,synth_cells,25305
rebalancer,timed_endpoints,34503
rebalancer,wire_length_um,254517
rebalancer-final,bench_lock_commit_cycles,7
rebalancer-final,bench_lookup_latency_cycles,9
rebalancer-final,bench_slice_lookup_gps,2.9806
rebalancer-final,cell_area_um2,5827.71
rebalancer-final,core_area_um2,13385.6
rebalancer-final,die_area_um2,13634.3
rebalancer-final,excepted_endpoints,0
rebalancer-final,exceptions,2
rebalancer-final,hold_slack_ns,0.004828
rebalancer-final,period_ns,0.671
rebalancer-final,power_mw,31.2975
rebalancer-final,setup_slack_ns,0.017071
rebalancer-final,synth_cells,25305
rebalancer-final,timed_endpoints,34503
rebalancer-final,wire_length_um,254517
slice,bench_lock_commit_cycles,7
slice,bench_lookup_latency_cycles,9
slice,bench_slice_lookup_gps,2.9806
slice,cell_area_um2,2871.57
slice,core_area_um2,6936.58
slice,die_area_um2,11495.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.009128
slice,period_ns,0.671
slice,power_mw,160.475
slice,setup_slack_ns,0.011873
slice,synth_cells,13381
slice,timed_endpoints,14832
slice,wire_length_um,169910
slice-final,bench_lock_commit_cycles,7
slice-final,bench_lookup_latency_cycles,9
slice-final,bench_slice_lookup_gps,2.9806
slice-final,cell_area_um2,3174.24
slice-final,core_area_um2,6936.58
slice-final,die_area_um2,11495.6
slice-final,excepted_endpoints,0
slice-final,exceptions,2
slice-final,hold_slack_ns,0.007419
slice-final,period_ns,0.671
slice-final,power_mw,162.485
slice-final,setup_slack_ns,0.015484
slice-final,synth_cells,15941
slice-final,timed_endpoints,14968
slice-final,wire_length_um,200802
