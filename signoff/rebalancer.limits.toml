# Rebalancer partition.
kind = "block"
kit = "asap7"
cells = 70000                   # twice the planned 35,000

[limits]
ir_drop_pct = 0.8               # 3% per rail shared: 0.8% in a partition, 2.2% in the engine

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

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
figure = "die_area_um2"                 # outline 66.096 x 206.28 um: 64% utilization
max = 13640
