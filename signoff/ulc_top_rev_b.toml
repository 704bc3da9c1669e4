include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top_bumps.toml", "signoff/ulc_top_settings.toml"]
design = "designs/ulc_top_rev_b.json"
patience = 6

[files]
synth = "build/rev_b/ulc_top/1_synth.v"
odb = "build/rev_b/ulc_top/final.odb"
gds = "build/rev_b/ulc_top/final.gds"

# Revision B leaves the partition as it is.
[[macro]]
name = "ulc_pair"
lef = "build/ulc_pair/ulc_pair.lef"
gds = "build/ulc_pair/final.gds"
lib = { slow = "build/ulc_pair/ulc_pair_slow.lib", typical = "build/ulc_pair/ulc_pair_typical.lib", fast = "build/ulc_pair/ulc_pair_fast.lib" }
report = "build/signoff/ulc_pair/report.json"

# FROZEN
# Placement and logic are not kept. The ECO removes the gates that the new
# logic leaves dead and legalises the cells that its repair resizes, all
# under their base names, and it changes the loop filter's function, which
# the equivalence with the resynthesised netlist proves instead. Every other
# cell is locked while the ECO legalises, and the cell budget below bounds
# what moves.
# New flops keep the register names of the revision's netlist and are the
# only new cells that a kept kind sees. The ECO's gates (rev_b_N), tie cells
# and repair buffers change none of them, and the command fails an except
# name that matches no change.
[frozen]
start = "build/ulc_top/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_loop.u_filter.stage3_step*",
  "u_loop.u_filter.stage3_subarray*",
  "u_loop.u_filter.stage3_send*",
  "u_loop.u_filter.stage3_skip*",
  "u_loop.u_filter.stage2_delay*",
  "u_loop.u_filter.stage3_delay*",
]
reason = "the clamp stage's new flops (stage3_step, stage3_subarray, stage3_send, stage3_skip) join existing leaves of the tree, and the 19 delay-read flops keep their cells and leaves under the new name stage3_delay"

# GOALS
# The loop latency bound of 24 cycles comes with the limits file.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
