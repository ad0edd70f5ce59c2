# Top-level constraints, scan shift

# Shift clock
# The tester drives clk and reg_clk from one scan clock, in phase, so both pins
# carry the same clock and no path crosses between clocks in this mode.
create_clock -name clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have one typical view, used at every corner, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_64x256}]

# Drivers and loads
# Timing views are written with SDC_FOR_VIEWS=1, because a driving cell on the clock port is
# counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set outside 4000

# Ports
# Every port but the clocks and resets has 40% of the period outside the block. Both shift
# enables are free, so that each value is timed from its pin: scan_en to the scan flops and
# clock gates on both clock pins and to the port isolation, scan_dma_en to the DMA stages.
set inputs [get_ports {probe_valid probe_data* fill_valid fill_first fill_last fill_data* rdreq_ready
  rdresp_valid rdresp_tag* rdresp_data* result_ready reg_req reg_write reg_addr* reg_wdata*
  dma_west_valid dma_west_data* dma_east_ready scan_en scan_in* scan_dma_en scan_dma_in*}]
set_input_delay {*}$shift_clock -max $outside $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max $outside [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# Asynchronous resets
# Each reset pin asserts its synchronizer at once and is released through it, so the pin is
# bounded to one core period from the pad to the synchronizer's clear pins instead of timed.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n dma_rst_n}]
# Hold is not checked on the reset pins, because the synchronizers absorb any skew.
set_false_path -hold -from [get_ports {rst_n reg_rst_n dma_rst_n}]
