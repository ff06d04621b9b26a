# Rebalancer partition, as built
include = "signoff/rebalancer.limits.toml"
design = "$design"
name = "rebalancer$suffix"

[vars]
revision = "base"
# the final revision passes -D design=build/final/designs/rebalancer.json (make signoff)
design = "designs/rebalancer.json"
# the final revision passes -D suffix=-final, so that its figures are recorded apart
suffix = ""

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

# The mutant runner's own netlist of the shadow map's byte write at a variable
# position (collect_data[8*write_byte +: 8]) writes byte 0 only, so the bench
# fails on it with no mutant on. The module runs as written and gets no mutants.
[[mutants.keep]]
module = "wcmp_shadow_map"
reason = "the mutant runner's netlist of its variable-position byte write writes byte 0 only, and test=back_to_back then fails with no mutant on; the module is simulated as written and is not mutated"
