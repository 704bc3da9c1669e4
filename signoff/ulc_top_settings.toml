[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ulc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ulc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The partitions' scan inputs are tied in synthesis and joined to the top's
# chains by the stitching. With scan_en at 0 no partition register reads them.
[[inserted]]
hold = { scan_en = 0, "u_pair*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, partition scan inputs included"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin that clears the two-stage synchroniser asynchronously and is released through it. Only reset_sample_n samples the synchroniser output, and all eight reset pipelines start from that register"

# In shift mode the functional ports keep the delays of func, which a 10 ns
# period covers many times over.
[[timing.port]]
name = "sa_*"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "layer*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan has no budget of its own in the specification and gets 40% of the
# period outside, like the partition's edges.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
