# Top-level constraints, functional mode

# Core and register port clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Hold both shift enables low, because they are static in functional operation and shift mode
# times them high. The layout flow sets SDC_SCAN_EN_FREE=1, so that its hold repair sees the shift
# paths too.
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports {scan_en scan_dma_en}]
}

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

# Tighten the core ports' budgets in the layout, which carry the whole port
# margin. The layout sees the partitions as models, so its mean arrival falls
# on a register of the top, which shares most of its clock path with the port
# registers. Flat timing and the port budget check take a register inside a
# partition, which shares only the trunk, and read the outputs 32 to 48 ps
# lower than the layout, and the inputs within a few ps of it while the top's
# registers meet the partitions' registers. The plain-number constraints
# give the outputs no reconvergence credit at all. The delivered constraints
# have no margin.
set input_margin 0
set output_margin 0
if {[info exists ::env(SDC_INPUT_MARGIN)]} {
  set input_margin $::env(SDC_INPUT_MARGIN)
}
if {[info exists ::env(SDC_OUTPUT_MARGIN)]} {
  set output_margin $::env(SDC_OUTPUT_MARGIN)
}

# Read requests and returns, north edge
set north_inputs [get_ports {rdreq_ready rdresp_valid rdresp_tag* rdresp_data*}]
set north_outputs [get_ports {rdreq_valid rdreq_addr* rdreq_tag* rdresp_ready}]
set_input_delay {*}$core -max [expr {375 + $input_margin}] $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max [expr {330 + $output_margin}] $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Table fill, south edge
set fill_inputs [get_ports {fill_valid fill_first fill_last fill_data*}]
set_input_delay {*}$core -max [expr {420 + $input_margin}] $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max [expr {330 + $output_margin}] [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Probes and results, south edge
set south_inputs [get_ports {probe_valid probe_data* result_ready}]
set south_outputs [get_ports {probe_ready result_valid result_data*}]
set_input_delay {*}$core -max [expr {375 + $input_margin}] $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max [expr {330 + $output_margin}] $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# DMA bus, west in and east out
set dma_inputs [get_ports {dma_west_valid dma_west_data* dma_east_ready}]
set dma_outputs [get_ports {dma_west_ready dma_east_valid dma_east_data*}]
set_input_delay {*}$core -max [expr {420 + $input_margin}] $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max [expr {420 + $output_margin}] $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# Scan ports
# Chains 0 to 35 run on clk, chain 36 on reg_clk, and the DMA stages' chains on clk
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set clk_chain_inputs [get_ports $clk_chain_inputs]
set clk_chain_outputs [get_ports $clk_chain_outputs]
set dma_chain_inputs [get_ports {scan_dma_en scan_dma_in*}]
set dma_chain_outputs [get_ports scan_dma_out*]
set_input_delay {*}$core -max 375 [concat [get_ports scan_en] $clk_chain_inputs $dma_chain_inputs]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $clk_chain_inputs $dma_chain_inputs]
set_output_delay {*}$core -max 330 [concat $clk_chain_outputs $dma_chain_outputs]
set_output_delay {*}$core -min 0 [concat $clk_chain_outputs $dma_chain_outputs]
set_input_delay {*}$register_port -max 375 [get_ports {scan_in[36]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register_port -max 330 [get_ports {scan_out[36]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[36]}]
# Drop setup on the chains in this mode, because both shift enables are held at 0 and every scan
# flop then takes its functional input. Shift mode times these paths at 10 ns, and hold stays
# checked here.
set_false_path -setup -from [get_ports {scan_in* scan_dma_in*}]
set_false_path -setup -to [get_ports {scan_out* scan_dma_out*}]

# Register port on reg_clk
set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 2000 $host_inputs
set_input_delay {*}$register_port -min 0 $host_inputs
set_output_delay {*}$register_port -max 2000 $host_outputs
set_output_delay {*}$register_port -min 0 $host_outputs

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
# Once the tree stands, the layout bounds it tighter, by SDC_RESET_BOUND, because the block's
# timing model turns a reset path longer than the clock's insertion at its synchronizer into a
# recovery arc at the pin, which the bound at the pin then counts a second time.
set reset_bound 833
if {[info exists ::env(SDC_RESET_BOUND)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set reset_bound $::env(SDC_RESET_BOUND)
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n dma_rst_n}]
# Hold is not checked on the reset pins, because the synchronizers absorb any skew.
set_false_path -hold -from [get_ports {rst_n reg_rst_n dma_rst_n}]

# Layout variant with scan_en free
# Drop setup from scan_en while it is free, because it is static in functional operation and
# the shift constraints time it. It also reaches the reset gates of the ready and acknowledge
# outputs and the register port's flops on reg_clk, where setup from a clk input has no
# meaning. Both sign-off modes hold scan_en constant, so only the layout sees this variant,
# whose purpose is hold repair on the shift paths and a buffer tree on the scan_en net.
if {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)} {
  set_false_path -setup -from [get_ports {scan_en scan_dma_en}]
}
