# Lookup slice: four identical instances in the engine, hardened once.
kind = "block"
kit = "asap7"
cells = 108000                  # twice the planned 54,000

[limits]
ir_drop_pct = 0.8               # 3% per rail shared: 0.8% in a partition, 2.2% in the engine

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.671               # 1.49 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_slice_lookup_gps"       # FIGURE slice_lookup_gps: lowest per-slice rate in the workload run
min = 2.98

[[goal]]
figure = "bench_lookup_latency_cycles"  # FIGURE lookup_latency_cycles: longest request-to-result latency seen
max = 12

[[goal]]
figure = "die_area_um2"                 # outline 55.728 x 206.28 um: the final netlist at 63% utilization
max = 11500
