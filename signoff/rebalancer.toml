# Rebalancer partition, as built
include = "signoff/rebalancer.limits.toml"
design = "designs/rebalancer.json"
name = "rebalancer"

[vars]
revision = "base"

[files]
synth = "build/rebalancer/$revision/synth.v"
def = "build/rebalancer/$revision/final.def"
gds = "build/rebalancer/$revision/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The rebalancer is tested inside the engine's bench, which holds the slices' SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rebalancer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rebalancer.sdc"]

# Every port runs register to register with the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cand_result", "cfg_data[32]", "cfg_data[33]"]
reason = "every move result ends the group visit, so only cand_done is needed; the copy bus carries the whole descriptor, and the rebalancer keeps only the base and the count"
