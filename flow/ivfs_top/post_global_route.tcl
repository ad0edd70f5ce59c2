# Timing repair on global routes

# Read the functional constraints again, so that the port budgets count from
# the mean clock arrival that the global routes give. The database keeps the
# reference register that the tree step picked, and on these wires it lies
# off the mean, which showed as hold misses at every port input.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "post grt: functional constraints read again on global routes"
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, with delay cells for hold
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Place the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
