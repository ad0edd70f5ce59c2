# Timing repair on the built clock tree

# Read the constraints of both modes again once the tree stands, so that the
# port budgets count from the tree's mean arrival at the port registers. The
# shift mode times the paths into the scan inputs, which the functional mode
# leaves untimed because it holds scan_en low.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement
puts "post cts: both modes read again on the built tree"
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, at both corners and in both modes
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Place the new cells
detailed_placement
utl::info FLW 945 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
