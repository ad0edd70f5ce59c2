# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis: $top into $out"
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, memories last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Bar the flops that have no scan twin
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Keep every register of the text, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units that the floorplan places by region
# Their cells then carry the unit's path in the flat netlist, so that the
# placement script can find them by name.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Read the design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Count port budgets from the registers' clock edge
# Sign-off counts them from the mean clock arrival at the registers, while a clock without a
# latency here would take the estimated tree off every output and add it to every input.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, synchronizer stages and port isolation flops
# A clock gate whose enable is constant would else be removed, the reset synchronizer
# stages have constant inputs, and the isolation flops of two edges share one input.
set kept [get_cells -hierarchical -quiet {*u_icg *u_stage? *u_isolate}]
puts "synthesis: [llength $kept] instantiated cells kept"
if {[llength $kept]} {
  set_dont_touch $kept
}

# Build and write the netlist
file mkdir $out
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Write the reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt

# Count cells as the sign-off size check does
set counts [dict create total 0 macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro] || $name in $::env(SYNTH_BLACKBOXES)} {
    dict incr counts macros
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
set logic [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts logic_cells $logic
set report [open $out/counts.txt w]
dict for {key value} $counts {
  puts $report "$key $value"
  puts "synthesis: $key $value"
}
close $report
