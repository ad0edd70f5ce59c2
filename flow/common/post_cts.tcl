# Timing repair on the built clock tree

# Stitch the scan chains again by leaves of the tree
set ::scan_by_leaf 1
source $::env(COMMON_DIR)/scan_stitch.tcl

# Read the functional constraints again once the tree stands, so that the
# port budgets count from the tree's mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
puts "post cts: functional constraints read again on the built tree"
report_worst_slack -max
report_worst_slack -min

# Keep repair cells off the input pin nets
# Hold repair buffers a net next to its driver, so a buffer on the net between
# a pin and the port's kept buffer delays every load of the port, the setup
# critical ones too. With that net kept, the repairs of this and the later
# stages pad only the branches behind the kept buffer.
set block [ord::get_db_block]
set kept_nets 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set kept [llength $loads]
  foreach load $loads {
    if {![[$load getInst] isDoNotTouch]} {
      set kept 0
    }
  }
  if {$kept} {
    $net setDoNotTouch 1
    incr kept_nets
  } else {
    utl::warn FLW 946 "post cts: input [$term getName] has no kept buffer, so repair may buffer its pin net"
  }
}
puts "post cts: $kept_nets input pin nets kept from the repairs"

# Repair setup, then hold, at both corners
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count

# Repair hold on the scan paths
# The functional constraints hold scan_en low and leave the paths into the
# scan inputs untimed. The shift constraints replace the clock, the case
# analysis and the port delays, and time those paths.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
puts "post cts: shift constraints"
report_worst_slack -min
repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count

# Place the new cells and report on the functional constraints
# The shift constraints' case analysis on scan_en stays unless it is taken off.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
read_sdc $::env(FUNC_SDC)
detailed_placement
utl::info FLW 945 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
puts "post cts: functional constraints"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
