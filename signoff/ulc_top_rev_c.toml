include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top_bumps.toml", "signoff/ulc_top_settings.toml"]
design = "designs/ulc_top_rev_c.json"
patience = 6

[files]
synth = "build/rev_c/ulc_top/1_synth.v"
odb = "build/rev_c/ulc_top/final.odb"
gds = "build/rev_c/ulc_top/final.gds"

# The revision C partition, with its own views and run
[[macro]]
name = "ulc_pair"
lef = "build/rev_c/ulc_pair/ulc_pair.lef"
gds = "build/rev_c/ulc_pair/final.gds"
lib = { slow = "build/rev_c/ulc_pair/ulc_pair_slow.lib", typical = "build/rev_c/ulc_pair/ulc_pair_typical.lib", fast = "build/rev_c/ulc_pair/ulc_pair_fast.lib" }
report = "build/signoff/ulc_pair_rev_c/report.json"

# FROZEN
# Revision C changes no RTL at the top, so its patch there is empty and the
# database starts as revision B's. The repair on the revision C partition's
# views swaps thresholds, sizes a cell only where the new master fits where
# it stands, and adds hold buffers in free sites, so no start cell moves and
# nothing is excepted. The start is revision B's DEF, since the command
# refuses the layout itself as start.
[frozen]
start = "build/rev_b/ulc_top/final.def"
keep = ["clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = []
reason = "the top of revision C is revision B's top with the revision C partition, and its repair keeps every start cell in place"

# GOALS
# The loop latency bound of 24 cycles comes with the limits file.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
