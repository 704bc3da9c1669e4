include = "signoff/ulc_pair.limits.toml"
design = "designs/ulc_pair_rev_c.json"
patience = 4

[files]
synth = "build/rev_c/ulc_pair/1_synth.v"
odb = "build/rev_c/ulc_pair/final.odb"
gds = "build/rev_c/ulc_pair/final.gds"

# The partition's own settings, as in the base configuration. The
# configuration of one revision has nothing to share them with.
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

# FROZEN
# Placement and logic are not kept. The ECO removes the gates that the new
# term leaves dead and legalises the cells that its repair resizes, all under
# their base names, and it changes the correlators' accumulate enable, which
# the equivalence with the resynthesised netlist proves instead. Every other
# cell is locked while the ECO legalises, and the cell budget below bounds
# what moves.
# New flops keep the register names of the revision's netlist and are the
# only new cells that a kept kind sees. The ECO's gates (rev_c_N), tie cells
# and repair buffers change none of them, and the command fails an except
# name that matches no change.
[frozen]
start = "build/ulc_pair/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = [
  "g_stream*.u_front.u_farrow.ovr*",
  "g_stream*.u_front.corr_y_ovr*",
]
reason = "the overrange flag pipeline's new flops (ovr[1] to ovr[6] in each Farrow filter and corr_y_ovr beside corr_y_valid) join existing leaves of the tree"

# GOALS
# The partition's bench is the top's, so the loop latency is measured here too.
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 24

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
