include = "signoff/ulc_pair.limits.toml"
design = "designs/ulc_pair.json"
patience = 4

[files]
synth = "build/ulc_pair/1_synth.v"
odb = "build/ulc_pair/final.odb"
gds = "build/ulc_pair/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/ulc_pair.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ulc_pair.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# The partition's own budgets: every input leaves a top register and every
# output lands on one, and each side keeps 40% of the period outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
