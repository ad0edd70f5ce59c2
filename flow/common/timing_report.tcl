# Timing of a saved stage at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set stage [file rootname $::env(STAGE_ODB)]

# Propagate the clocks once the tree stands, before the constraints count the
# port budgets from it. The tree replaces any clock model of the placement
# stages, so the functional constraints are read from then on.
set sdc $::env(TIMING_SDC)
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
  set sdc $::env(FUNC_SDC)
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Take wires from the latest step that has them
if {[string match {[56]_*} $stage] && ![string match 5_1_* $stage]} {
  set parasitics extracted
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_1_* $stage]} {
  set parasitics "global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
puts "timing: $stage at the slow corner with [file tail $sdc] and $parasitics parasitics, into $report"

# Sum up setup and hold, then the worst paths
set file [open $report w]
puts $file "$stage, slow corner, [file tail $sdc], $parasitics parasitics"
close $file
foreach command {
  {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}
  {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append -quiet $command
}
set file [open $report r]
puts [join [lrange [split [read $file] "\n"] 0 4] "\n"]
close $file
