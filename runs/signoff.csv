name,figure,value
engine,bench_lock_commit_cycles,7
engine,bench_lookup_latency_cycles,9
engine,bench_slice_lookup_gps,2.9806
engine,cell_area_um2,1891.8
engine,core_area_um2,73730.2
engine,die_area_um2,75113.5
engine,excepted_endpoints,352
engine,exceptions,8
engine,hold_slack_ns,0.011614
engine,max_delays_ns,10.671
engine,period_ns,0.671
engine,power_mw,680.675
engine,setup_slack_ns,0.031308
engine,synth_cells,6969
engine,timed_endpoints,14418
engine,wire_length_um,116235
rebalancer,bench_lock_commit_cycles,7
rebalancer,bench_lookup_latency_cycles,9
rebalancer,bench_slice_lookup_gps,2.9806
rebalancer,cell_area_um2,5810.9
rebalancer,core_area_um2,13031
rebalancer,die_area_um2,13277.8
rebalancer,excepted_endpoints,0
rebalancer,exceptions,2
rebalancer,hold_slack_ns,0.010922
rebalancer,period_ns,0.671
rebalancer,power_mw,31.577
rebalancer,setup_slack_ns,0.017971
rebalancer,synth_cells,25305
rebalancer,timed_endpoints,34503
rebalancer,wire_length_um,251949
slice,bench_lock_commit_cycles,7
slice,bench_lookup_latency_cycles,9
slice,bench_slice_lookup_gps,2.9806
slice,cell_area_um2,2934.47
slice,core_area_um2,7468.46
slice,die_area_um2,12030.2
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.011083
slice,period_ns,0.671
slice,power_mw,160.883
slice,setup_slack_ns,0.015352
slice,synth_cells,13381
slice,timed_endpoints,14832
slice,wire_length_um,176446
