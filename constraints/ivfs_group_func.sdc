# Partition constraints, functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low, because it is static in functional operation and shift mode times it high.
# The layout flow sets SDC_SCAN_EN_FREE=1, so that its hold repair sees the shift paths too.
# Timing views are written with SDC_FOR_VIEWS=1, which leaves scan_en free and keeps the scan
# setup checks below. Each arc of a view is then the worse of the two modes, and the level
# above chooses the mode by its own case analysis on scan_en.
set views_both_modes [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]
set layout_scan_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]
if {!$views_both_modes && !$layout_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {!$views_both_modes} {
  # Drop setup from scan_en while it is free, because it is static in this mode and the shift
  # constraints time its setup at 10 ns. Hold and slew on its net stay checked.
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have one typical view, used at every corner, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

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
set outside 500

# Code stream and stall
set code_inputs [get_ports {code_valid code_data* code_list* code_beat* code_count* code_mask*}]
set_input_delay {*}$core -max $outside $code_inputs
set_input_delay {*}$core -min 0 $code_inputs
set_output_delay {*}$core -max $outside [get_ports code_stall]
set_output_delay {*}$core -min 0 [get_ports code_stall]

# Batch control
set_input_delay {*}$core -max $outside [get_ports {batch_end rst_n group_id*}]
set_input_delay {*}$core -min 0 [get_ports {batch_end rst_n group_id*}]
set_output_delay {*}$core -max $outside [get_ports scan_done]
set_output_delay {*}$core -min 0 [get_ports scan_done]

# Table fill
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core -max $outside $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs

# Drain chain
set drain_inputs [get_ports {drain_in_valid drain_in_data* drain_out_ready}]
set drain_outputs [get_ports {drain_in_ready drain_out_valid drain_out_data*}]
set_input_delay {*}$core -max $outside $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max $outside $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan ports
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Views keep these setup checks, as above.
if {!$views_both_modes} {
  # Drop setup on the chains in this mode, because scan_en is held at 0 and every scan flop then
  # takes its functional input. Shift mode times these paths at 10 ns, and hold stays checked here.
  set_false_path -setup -from [get_ports scan_in*]
  # Drop setup to the chain ends for the same reason, since they carry no function in this mode.
  set_false_path -setup -to [get_ports scan_out*]
}
