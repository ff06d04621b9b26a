# Engine top level, as built
include = "signoff/engine.limits.toml"
design = "design.json"
name = "engine"

[vars]
revision = "base"

[files]
synth = "build/engine/$revision/synth.v"
def = "build/engine/$revision/final.def"
gds = "build/engine/$revision/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Hardened partitions, from their hand-off views
[[macro]]
name = "wcmp_slice"
lef = "build/slice/$revision/handoff/wcmp_slice.lef"
gds = "build/slice/$revision/handoff/wcmp_slice.gds"
lib = { slow = "build/slice/$revision/handoff/wcmp_slice_SS.lib", typical = "build/slice/$revision/handoff/wcmp_slice_TT.lib", fast = "build/slice/$revision/handoff/wcmp_slice_FF.lib" }
model = ["rtl/wcmp_pkg.sv", "rtl/wcmp_activity.sv", "rtl/wcmp_clock_gate.sv", "rtl/wcmp_hash.sv", "rtl/wcmp_lane.sv", "rtl/wcmp_rf128x64.sv", "rtl/wcmp_rf64x64.sv", "rtl/wcmp_scale.sv", "rtl/wcmp_slice.sv", "rtl/wcmp_substitute.sv"]

[[macro]]
name = "wcmp_rebalancer"
lef = "build/rebalancer/$revision/handoff/wcmp_rebalancer.lef"
gds = "build/rebalancer/$revision/handoff/wcmp_rebalancer.gds"
lib = { slow = "build/rebalancer/$revision/handoff/wcmp_rebalancer_SS.lib", typical = "build/rebalancer/$revision/handoff/wcmp_rebalancer_TT.lib", fast = "build/rebalancer/$revision/handoff/wcmp_rebalancer_FF.lib" }
model = ["rtl/wcmp_pkg.sv", "rtl/wcmp_accumulators.sv", "rtl/wcmp_bands.sv", "rtl/wcmp_clock_gate.sv", "rtl/wcmp_group_visit.sv", "rtl/wcmp_live_mask.sv", "rtl/wcmp_member_state.sv", "rtl/wcmp_multiplier.sv", "rtl/wcmp_ram256x64.sv", "rtl/wcmp_rebalancer.sv", "rtl/wcmp_shadow_map.sv"]

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]

# Scan, test and reset ports, north edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Bumps over the M9 straps, one 16 um pad on each strap every 40 um of its rail, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 20.000, 30.000], ["M9", 20.000, 70.000], ["M9", 20.000, 110.000], ["M9", 20.000, 150.000], ["M9", 20.000, 190.000], ["M9", 60.000, 30.000], ["M9", 60.000, 70.000], ["M9", 60.000, 110.000], ["M9", 60.000, 150.000], ["M9", 60.000, 190.000], ["M9", 100.000, 30.000], ["M9", 100.000, 70.000], ["M9", 100.000, 110.000], ["M9", 100.000, 150.000], ["M9", 100.000, 190.000], ["M9", 140.000, 30.000], ["M9", 140.000, 70.000], ["M9", 140.000, 110.000], ["M9", 140.000, 150.000], ["M9", 140.000, 190.000], ["M9", 180.000, 30.000], ["M9", 180.000, 70.000], ["M9", 180.000, 110.000], ["M9", 180.000, 150.000], ["M9", 180.000, 190.000], ["M9", 220.000, 30.000], ["M9", 220.000, 70.000], ["M9", 220.000, 110.000], ["M9", 220.000, 150.000], ["M9", 220.000, 190.000], ["M9", 260.000, 30.000], ["M9", 260.000, 70.000], ["M9", 260.000, 110.000], ["M9", 260.000, 150.000], ["M9", 260.000, 190.000], ["M9", 300.000, 30.000], ["M9", 300.000, 70.000], ["M9", 300.000, 110.000], ["M9", 300.000, 150.000], ["M9", 300.000, 190.000]]
sources.VSS = [["M9", 40.000, 30.000], ["M9", 40.000, 70.000], ["M9", 40.000, 110.000], ["M9", 40.000, 150.000], ["M9", 40.000, 190.000], ["M9", 80.000, 30.000], ["M9", 80.000, 70.000], ["M9", 80.000, 110.000], ["M9", 80.000, 150.000], ["M9", 80.000, 190.000], ["M9", 120.000, 30.000], ["M9", 120.000, 70.000], ["M9", 120.000, 110.000], ["M9", 120.000, 150.000], ["M9", 120.000, 190.000], ["M9", 160.000, 30.000], ["M9", 160.000, 70.000], ["M9", 160.000, 110.000], ["M9", 160.000, 150.000], ["M9", 160.000, 190.000], ["M9", 200.000, 30.000], ["M9", 200.000, 70.000], ["M9", 200.000, 110.000], ["M9", 200.000, 150.000], ["M9", 200.000, 190.000], ["M9", 240.000, 30.000], ["M9", 240.000, 70.000], ["M9", 240.000, 110.000], ["M9", 240.000, 150.000], ["M9", 240.000, 190.000], ["M9", 280.000, 30.000], ["M9", 280.000, 70.000], ["M9", 280.000, 110.000], ["M9", 280.000, 150.000], ["M9", 280.000, 190.000], ["M9", 320.000, 30.000], ["M9", 320.000, 70.000], ["M9", 320.000, 110.000], ["M9", 320.000, 150.000], ["M9", 320.000, 190.000]]

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_hold", "u_crossing.acknowledge", "u_crossing.core_ready", "u_crossing.request"]
reason = "the four-phase handshake and the core state, each level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_reset_capture.first_stage", "u_apb.u_core_reset_capture.second_stage", "u_reset_tree.u_release_sync.first_stage", "u_reset_tree.u_release_sync.second_stage"]
modes = ["func"]
reason = "core reset pin, into the core's reset synchronizer and into the APB side's capture of a core reset of any length"

[[crossing]]
scheme = "reset"
from = ["u_reset_tree.crossing_rst_n"]
modes = ["func"]
reason = "the core's reset state, which clears the crossing's pclk side at once and is released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_write", "u_crossing.request_wdata", "u_crossing.request_addr"]
to = ["u_crossing.cmd_write", "u_crossing.cmd_wdata", "u_crossing.cmd_addr"]
reason = "held stable while the request is high, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_data"]
to = ["u_apb.prdata_q"]
reason = "held stable while the acknowledge is high, and taken only once the synchronized acknowledge is seen"

