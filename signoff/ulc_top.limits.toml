kind = "block"
kit = "asap7"
cells = 26000                  # planned size: twice the estimate of 13,000 for the top level's own logic

[limits]
ir_drop_pct = 2.5              # the top grid's share of the 3% per rail; each partition has the other 0.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x32 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "sa_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "layer*"
modes = ["func"]
input_ns = [0.0, 0.400]        # ready, driven by the sink's register with the same share as our outputs
output_ns = [0.0, 0.400]

[[goal]]
figure = "bench_layer_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 100860                   # outline fixed at RTL freeze: 465.156 x 216.81 um
