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
# Logic is not kept: the ECO changes the correlators' accumulate enable,
# which the equivalence with the resynthesised netlist proves instead.
# Every base cell keeps its place, and its repair sizes a cell only where
# the new master fits. The list names what the revision's plan changes. The
# overrange pipeline's new flops join existing leaves of the tree, and the
# ECO removes the two gates of the old enable term, whose names come from
# the base's synthesis. The ECO's own gates (rev_c_N), tie cells and repair
# buffers are new, which no kept kind counts.
[frozen]
start = "build/ulc_pair/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "g_stream*.u_front.u_farrow.ovr*",
  "g_stream*.u_front.corr_y_ovr*",
  "_16891_",
  "_16920_",
  "place6196",
  "place6272",
]
reason = "the overrange flag pipeline's new flops (ovr[1] to ovr[6] in each Farrow filter and corr_y_ovr beside corr_y_valid) join existing leaves of the tree, and the patch step removes four base cells that the revision leaves without loads (_16891_, _16920_, place6196, place6272)"

# GOALS
# The partition's bench is the top's, so the loop latency is measured here too.
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 24

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
