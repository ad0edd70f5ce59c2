# Timing repair on global routes

# Read the functional constraints again, so that the port budgets count from
# the mean clock arrival on the wires that the repair times
# (GRT_REPAIR_ESTIMATE, see the settings).
set ::clock_tree_built 1
estimate_parasitics -$::env(GRT_REPAIR_ESTIMATE)
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "post grt: functional constraints read again, wires estimated by $::env(GRT_REPAIR_ESTIMATE)"
report_worst_slack -max
report_worst_slack -min

# Buffer the inputs that reach logic directly
# Placement repair removes port buffers that lie on its worst paths, and
# sign-off wants a buffer or delay cell between every port and its logic. The
# new buffers are kept from later repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {[get_full_name $port] in $clock_ports || $net eq ""} {
    continue
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    incr port_buffers
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
  }
}
puts "post grt: $port_buffers input ports buffered again"

# Repair setup, then hold, with buffers only as after the tree
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Place the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Check the H's global routes
source $::env(TOP_DIR)/htree_layers.tcl
check_htree_layers guides
