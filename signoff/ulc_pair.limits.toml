kind = "block"
kit = "asap7"
cells = 54000                  # planned size: 53,673 synthesised at Farrow order 2, twice the first estimate of 27,000

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% per rail; the top grid has the other 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0 }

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

[[goal]]
figure = "die_area_um2"
max = 20060                    # outline fixed at RTL freeze: 106.272 x 188.73 um
