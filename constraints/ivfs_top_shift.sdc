# Top-level constraints, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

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
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set outside 4000

# Chains 0 to 35 and the DMA stages' chains run on clk, chain 36 on reg_clk
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}

# Ports on clk
set core_inputs [get_ports {rdreq_ready rdresp_valid rdresp_tag* rdresp_data* fill_valid fill_first fill_last fill_data* probe_valid probe_data* result_ready dma_west_valid dma_west_data* dma_east_ready scan_en}]
set core_inputs [concat $core_inputs [get_ports $clk_chain_inputs] [get_ports {scan_dma_en scan_dma_in*}]]
set core_outputs [get_ports {rdreq_valid rdreq_addr* rdreq_tag* rdresp_ready fill_ready probe_ready result_valid result_data* dma_west_ready dma_east_valid dma_east_data*}]
set core_outputs [concat $core_outputs [get_ports $clk_chain_outputs] [get_ports scan_dma_out*]]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port on reg_clk
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max $outside $host_inputs
set_input_delay {*}$register_port -min 0 $host_inputs
set_output_delay {*}$register_port -max $outside $host_outputs
set_output_delay {*}$register_port -min 0 $host_outputs

# The last chain is the register port's own
set_input_delay {*}$register_port -max $outside [get_ports {scan_in[36]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register_port -max $outside [get_ports {scan_out[36]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[36]}]

# Shift enables
# scan_dma_en is left free, so that both of its values are timed at this period with its own
# paths from its pin. scan_en is held at 1 here, because it also reaches the register port's
# flops and reg_ack on reg_clk: a 4 ns budget on it cannot fit the one-period bound that every
# path between the clocks keeps, and sign-off takes no cut as a bound. The project's flat timing
# and the hand-off views read ivfs_top_shift_enables.sdc after this file, which frees scan_en.
set_case_analysis 1 [get_ports scan_en]

# Register port crossing
# The request and acknowledge cross through two-flop synchronizers, and address, data and read
# data are held stable by the handshake, so paths between the two clocks get a one-period bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked between the asynchronous clocks, because the synchronizers absorb any skew.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset pin asserts its synchronizer at once and is released through it, so the pin is
# bounded to one core period from the pad to the synchronizer's clear pins instead of timed.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n dma_rst_n}]
# Hold is not checked on the reset pins, because the synchronizers absorb any skew.
set_false_path -hold -from [get_ports {rst_n reg_rst_n dma_rst_n}]
