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
# Logic is not kept: the ECO changes the loop filter's function, which the
# equivalence with the resynthesised netlist proves instead. The patch and
# repair steps keep every base cell in its place, and the repair sizes a cell
# only where the new master fits. The route step may move a base cell out
# from under a supply via stack, and the list names each such cell. The list
# also names what the revision's plan changes: the clamp stage's new flops
# join existing leaves of the tree, the delay-read flops keep their cells and
# leaves under a new name, and the ECO removes the gates and repeaters that
# feed only the old filter stage. The names of removed and moved cells come
# from the base build, which repeats from the same inputs; a rebuild that
# names them differently fails here until the list follows. The ECO's own
# gates (rev_b_N), tie cells and repair buffers are new, which no kept kind
# counts.
[frozen]
start = "build/ulc_top/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_loop.u_filter.stage3_step*",
  "u_loop.u_filter.stage3_subarray*",
  "u_loop.u_filter.stage3_send*",
  "u_loop.u_filter.stage3_skip*",
  "u_loop.u_filter.stage2_delay*",
  "u_loop.u_filter.stage3_delay*",
  "u_loop.u_filter._5785_",
  "u_loop.u_filter._8401_",
  "u_loop.u_filter._8402_",
  "u_loop.u_filter._8403_",
  "u_loop.u_filter._8404_",
  "u_loop.u_filter._8405_",
  "u_loop.u_filter._8406_",
  "u_loop.u_filter._8407_",
  "u_loop.u_filter._8409_",
  "u_loop.u_filter._8411_",
  "u_loop.u_filter._8414_",
  "u_loop.u_filter._8417_",
  "u_loop.u_filter._8418_",
  "u_loop.u_filter._8419_",
  "u_loop.u_filter._8421_",
  "u_loop.u_filter._8436_",
  "u_loop.u_filter.hold7020",
  "u_loop.u_filter.hold9259",
  "u_loop.u_filter.place2535",
  "u_loop.u_filter.place3154",
  "u_loop.u_filter.place3155",
  "u_loop.u_filter.place3156",
  "u_loop.u_filter.place3157",
  "u_loop.u_filter.place3158",
  "u_loop.u_filter.place3159",
  "u_loop.u_filter.place3160",
  "u_loop.u_filter.place3161",
  "u_loop.u_filter.rebuffer9990",
  "u_loop.u_filter.rebuffer10020",
]
reason = "the clamp stage's new flops (stage3_step, stage3_subarray, stage3_send, stage3_skip) join existing leaves of the tree, the 19 delay-read flops keep their cells and leaves under the new name stage3_delay, and the 29 gates and repeaters that fed only the old filter stage are removed"

# GOALS
# The loop latency bound of 24 cycles comes with the limits file.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
