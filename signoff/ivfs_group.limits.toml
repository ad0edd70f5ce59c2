# reghin-ivfs partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000                     # twice the partition's estimate of 65,000 at four lanes

[limits]
ir_drop_pct = 0.3                  # of the 2% per rail; the top keeps 1.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 3.0 }

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at RTL freeze: 63% utilization, aspect 1.0 to 1.3 (285.12 x 223.56 um)
[[goal]]
figure = "die_area_um2"
max = 63750
