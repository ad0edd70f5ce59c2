# reghin-ivfs top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own estimate of 25,000

[limits]
ir_drop_pct = 1.7                  # of the 2% per rail; the partition keeps 0.3

[timing]
max_delay_ns = 0.833               # register port and reset crossings: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# north edge
[[timing.port]]
name = ["rdreq_*", "rdresp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

# south edge, table fill
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.330]

# south edge, probes and results
[[timing.port]]
name = ["probe_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

# south edge, register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DMA bus, west in and east out
[[timing.port]]
name = ["dma_west_*", "dma_east_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_64x256 = 5.0, fakeram7_2048x39 = 6.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# requirement 2: a 4,096-code list in at most 1,100 cycles once heaps are full
[[goal]]
figure = "bench_list_cycles"
max = 1100

# outline at RTL freeze: two partition rows at 63% utilization, one channel and the band (581.904 x 622.08 um)
[[goal]]
figure = "die_area_um2"
max = 362000
