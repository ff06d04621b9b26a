# Engine top level: four slices, the rebalancer and the top's own logic.
kind = "block"
kit = "asap7"
cells = 50000                   # twice the planned 25,000 of the top's own

[limits]
ir_drop_pct = 2.2               # 3% per rail shared: 2.2% in the engine, 0.8% in a partition

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0                # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

# Lookup requests, south edge
[[timing.port]]
name = "lk*_req_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"

# Lookup results, south edge
[[timing.port]]
name = "lk*_rsp_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.270]
load_ff = 10

# Egress load samples, north edge, from across the quadrant
[[timing.port]]
name = "ld_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"

# APB3, north edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_slice_lookup_gps"       # FIGURE slice_lookup_gps: lowest per-slice rate in the workload run
min = 2.98

[[goal]]
figure = "bench_lookup_latency_cycles"  # FIGURE lookup_latency_cycles: longest request-to-result latency seen
max = 12

[[goal]]
figure = "bench_lock_commit_cycles"     # FIGURE lock_commit_cycles: longest LOCK-to-table-write time seen
max = 10

[[goal]]
figure = "die_area_um2"                 # frozen outline 335.664 x 223.776 um (1.5:1), partition row with channels under 12 um
max = 75120
