# Timing repair on global routes

# Repair slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Read the functional constraints again
# The database keeps the reference register that the tree step chose. On the
# global routes its early arrival at FF lies 23 ps ahead of the mean, against
# 17 ps on the placement, and every port budget counts from it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "post grt: functional constraints read again on global routes"
report_worst_slack -max
report_worst_slack -min

# Repair setup only
# The global routes put the drain's output registers about 15 ps later at FF
# than the placement and the extraction do. Hold repair here found misses at
# their ends that it could not mend, and padded over 2,000 other ends while it
# tried, most of them on input paths. Hold is repaired after the detailed
# route, on extracted parasitics.
repair_timing_helper -setup

# Place the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Route round the congestion again
# The incremental route of the new cells leaves about 700 gcell edges over
# their adjusted capacity. Three more rounds take them to about 130, fewer than
# the flow's own repair left.
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}
estimate_parasitics -global_routing
puts "post grt: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
