# Lookup slice, as built
include = "signoff/slice.limits.toml"
design = "$design"
name = "slice$suffix"

[vars]
revision = "base"
# the final revision passes -D suffix=-final, so that its figures are recorded apart
suffix = ""
# the final revision passes -D design=build/final/designs/slice.json (make signoff)
design = "designs/slice.json"

[files]
synth = "build/slice/$revision/synth.v"
def = "build/slice/$revision/final.def"
gds = "build/slice/$revision/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The slice is tested inside the engine's bench, which holds the rebalancer's SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

# Lane ports carry the engine's budgets plus the wire from the engine's pins
[[timing.port]]
name = "lk*_req_*"
input_ns = [0.0, 0.245]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lk*_rsp_*"
output_ns = [0.0, 0.280]
load_ff = 10

# Control bus, status, reset and scan run register to register with the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
