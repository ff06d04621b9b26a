name,figure,value
engine,bench_lock_commit_cycles,7
engine,bench_lookup_latency_cycles,9
engine,bench_slice_lookup_gps,2.9806
engine,cell_area_um2,1851.82
engine,core_area_um2,73634.4
engine,die_area_um2,75113.5
engine,excepted_endpoints,352
engine,exceptions,8
engine,hold_slack_ns,0.00998
engine,max_delays_ns,10.671
engine,period_ns,0.671
engine,power_mw,679.466
engine,setup_slack_ns,0.035519
engine,synth_cells,6969
engine,timed_endpoints,14418
engine,wire_length_um,124160
engine-final,bench_lock_commit_cycles,7
engine-final,bench_lookup_latency_cycles,9
engine-final,bench_slice_lookup_gps,2.9806
engine-final,cell_area_um2,1945.76
engine-final,core_area_um2,73634.4
engine-final,die_area_um2,75113.5
engine-final,excepted_endpoints,352
engine-final,exceptions,8
engine-final,hold_slack_ns,0.009558
engine-final,max_delays_ns,10.671
engine-final,period_ns,0.671
engine-final,power_mw,687.84
engine-final,setup_slack_ns,0.037459
engine-final,synth_cells,6969
engine-final,timed_endpoints,14418
engine-final,wire_length_um,130595
rebalancer,bench_lock_commit_cycles,7
rebalancer,bench_lookup_latency_cycles,9
rebalancer,bench_slice_lookup_gps,2.9806
rebalancer,cell_area_um2,5842.5
rebalancer,core_area_um2,13651.5
rebalancer,die_area_um2,13901.6
rebalancer,excepted_endpoints,0
rebalancer,exceptions,2
rebalancer,hold_slack_ns,0.008637
rebalancer,period_ns,0.671
rebalancer,power_mw,31.4759
rebalancer,setup_slack_ns,0.027667
rebalancer,synth_cells,25305
rebalancer,timed_endpoints,34503
rebalancer,wire_length_um,256388
rebalancer-final,bench_lock_commit_cycles,7
rebalancer-final,bench_lookup_latency_cycles,9
rebalancer-final,bench_slice_lookup_gps,2.9806
rebalancer-final,cell_area_um2,5842.5
rebalancer-final,core_area_um2,13651.5
rebalancer-final,die_area_um2,13901.6
rebalancer-final,excepted_endpoints,0
rebalancer-final,exceptions,2
rebalancer-final,hold_slack_ns,0.008637
rebalancer-final,period_ns,0.671
rebalancer-final,power_mw,31.4759
rebalancer-final,setup_slack_ns,0.027667
rebalancer-final,synth_cells,25305
rebalancer-final,timed_endpoints,34503
rebalancer-final,wire_length_um,256388
slice,bench_lock_commit_cycles,7
slice,bench_lookup_latency_cycles,9
slice,bench_slice_lookup_gps,2.9806
slice,cell_area_um2,2797.62
slice,core_area_um2,7025.23
slice,die_area_um2,11584.7
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.008894
slice,period_ns,0.671
slice,power_mw,160.409
slice,setup_slack_ns,0.015717
slice,synth_cells,13381
slice,timed_endpoints,14832
slice,wire_length_um,169090
slice-final,bench_lock_commit_cycles,7
slice-final,bench_lookup_latency_cycles,9
slice-final,bench_slice_lookup_gps,2.9806
slice-final,cell_area_um2,3191.15
slice-final,core_area_um2,7025.23
slice-final,die_area_um2,11584.7
slice-final,excepted_endpoints,0
slice-final,exceptions,2
slice-final,hold_slack_ns,0.006582
slice-final,period_ns,0.671
slice-final,power_mw,162.386
slice-final,setup_slack_ns,0.022116
slice-final,synth_cells,15941
slice-final,timed_endpoints,14968
slice-final,wire_length_um,198583
