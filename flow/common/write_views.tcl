# Abstract and timing view of a partition, one corner a session

# Read the corner's libraries alone, so that the view carries only its delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set stage [file rootname [file tail $::env(VIEW_DB)]]

# Read the constraints without the port driver, which would be counted into every arc
# Once the tree stands, the clocks are propagated, so that the view carries the
# partition's own clock latency.
set ::env(SDC_FOR_VIEWS) 1
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take wires from the latest step that has them
if {[string match {[56]_*} $stage] && ![string match 5_1_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "views: from $stage"

# Write the view of this corner
set design [[ord::get_db_block] getName]
set view $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
puts "views: $design at the $::env(VIEW_CORNER) corner into $view"
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $view

# Write the abstract once, with the slow corner; the make rule then splits its
# supply stripes into the abstract that the top reads
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${design}_abstract.lef
  puts "views: abstract $::env(VIEW_DIR)/${design}_abstract.lef"
}
