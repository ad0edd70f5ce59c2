# Flat timing of the block in one mode at one corner

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set clocking $::env(FLAT_CLOCKS)
if {$clocking ni {propagated ideal}} {
  puts "flat: FLAT_CLOCKS is $clocking, not propagated or ideal"
  exit 1
}
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  puts "flat: FLAT_MODE is $mode, not func or shift"
  exit 1
}
set enables {}
if {$mode eq "shift"} {
  if {![info exists ::env(FLAT_ENABLES)] || [llength $::env(FLAT_ENABLES)] == 0} {
    puts "flat: FLAT_ENABLES names no shift enable"
    exit 1
  }
  set enables $::env(FLAT_ENABLES)
}

# Stop on a missing input before anything is read
set inputs [concat $::env(FLAT_LIBS) [list \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_GROUP_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_GROUP_SPEF) \
  $::env(FLAT_GROUP_SDC)] $::env(FLAT_TOP_SDC)]
foreach path $inputs {
  if {![file readable $path]} {
    puts "flat: $path is missing"
    exit 1
  }
}
file mkdir $out
file delete -force $out/timing.txt $out/clock_pins.txt
puts "flat: $mode mode at $corner into $out"

# Read the libraries and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Stop on a cell that no library holds, and on a partition copy that is not linked
set unresolved {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] in {NULL {}}} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unresolved] > 0} {
  puts "flat: [llength $unresolved] cells have no library cell, among them [lrange $unresolved 0 4]"
  exit 1
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    puts "flat: $partition is not a linked copy of the partition"
    exit 1
  }
}

# Read the parasitics, the partition's file once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_GROUP_SPEF)
}

# Stop on a net with loads that has no parasitics or only part of them.
# Tie cells are let through, because their nets are constant.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "flat: cannot find the driver $name of the annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[get_ports -quiet $name] eq ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
  }
  if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "flat: [llength $missing] loaded nets lack parasitics, among them the drivers [lrange $missing 0 4]"
  exit 1
}

# Read the top's constraints of the mode. With a built tree its port budgets
# count from the mean clock arrival over every register of the flat design, the
# partitions' too, so the top's ports are timed a little apart from the top's own
# sign-off, which counts its own registers alone.
unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SDC_SCAN_EN_FREE)
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_TOP_SDC) {
  read_sdc $sdc
}
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Take the partition's derates too, which name its own memories. Its clock and
# port delays are left out, because the top drives those pins in the flat design.
set file [open $::env(FLAT_GROUP_SDC) r]
set command ""
set derates 0
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $command]} {
    eval $command
    incr derates
  }
  set command ""
}
close $file
if {$derates == 0} {
  puts "flat: no set_timing_derate in $::env(FLAT_GROUP_SDC)"
  exit 1
}

# Open the summary under a temporary name, so that a broken session leaves none
set report [open $out/timing.txt.partial w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "clocks $clocking"
puts $report "partitions $partitions"
puts $report "partition_derates $derates"
puts $report "parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_GROUP_SPEF)"

# Sum up setup and hold over every endpoint
foreach {check delay} {setup max hold min} {
  puts "flat: $check over every endpoint"
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "flat: no constrained $check path"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1]
  set total 0.0
  set count 0
  foreach end $failing {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $report [format "%s wns_ps %.2f tns_ps %.2f failing %d" $check $worst $total $count]
  report_checks -path_delay $delay -group_path_count 1 -digits 2 -fields {slew cap fanout} > $out/worst_$check.rpt
}

# Split the pins and registers by level
puts "flat: sorting the pins by level"
set top_clock_pins {}
set top_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
    lappend top_data_pins $pin
  }
}
set top_starts [concat [all_inputs] $top_clock_pins]
set top_ends [concat [all_outputs] $top_data_pins]
set all_partition_inputs {}
foreach partition $partitions {
  set partition_inputs($partition) {}
  set partition_outputs($partition) {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    switch [get_property $pin direction] {
      input {
        lappend partition_inputs($partition) $pin
        lappend all_partition_inputs $pin
      }
      output {
        lappend partition_outputs($partition) $pin
      }
    }
  }
  set scan_inputs($partition) [get_pins -quiet $partition/scan_in*]
  set scan_outputs($partition) [get_pins -quiet $partition/scan_out*]
  if {$mode eq "shift" && ([llength $scan_inputs($partition)] == 0 || [llength $scan_outputs($partition)] == 0)} {
    puts "flat: $partition has no scan_in or no scan_out pins"
    exit 1
  }
}

# Find the worst path of each kind that crosses a partition's edge
proc worst_crossing {report paths check delay kind partition arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $report "crossing $check $kind $partition none"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  puts $report [format "crossing %s %s %s slack_ps %.2f from %s to %s" $check $kind $partition [get_property $worst slack] $from $to]
  report_checks {*}$arguments -path_delay $delay -group_path_count 1 -digits 2 >> $paths
}

# Time each crossing kind of the mode. Shift mode takes the chains between the
# top's ports and each partition's scan pins, and the paths between the top's
# registers and any partition pin.
foreach {check delay} {setup max hold min} {
  puts "flat: $check paths across the partitions' edges"
  file delete -force $out/crossing_$check.rpt
  foreach partition $partitions {
    set inputs $partition_inputs($partition)
    set outputs $partition_outputs($partition)
    if {$mode eq "func"} {
      set kinds [list \
        group_to_top [list -through $outputs -to $top_ends] \
        group_to_group [list -through $outputs -through $all_partition_inputs] \
        top_to_group [list -from $top_starts -through $inputs]]
    } else {
      set kinds [list \
        port_to_group [list -from [all_inputs] -through $scan_inputs($partition)] \
        group_to_port [list -through $scan_outputs($partition) -to [all_outputs]] \
        register_to_group [list -from $top_clock_pins -through $inputs] \
        group_to_register [list -through $outputs -to $top_data_pins] \
        group_to_group [list -through $outputs -through $all_partition_inputs]]
    }
    foreach {kind arguments} $kinds {
      worst_crossing $report $out/crossing_$check.rpt $check $delay $kind $partition $arguments
    }
  }
}

# Time each shift enable from its port, to the registers it settles at and to
# the outputs it gates. The delay runs from the port to the path's end, without
# the input delay.
if {$mode eq "shift"} {
  file delete -force $out/enable_paths.rpt
  foreach port $enables {
    if {[get_ports -quiet $port] eq ""} {
      puts "flat: no port $port"
      exit 1
    }
    foreach {check delay} {setup max hold min} {
      foreach {kind ends} [list registers [all_registers -data_pins] ports [all_outputs]] {
        puts "flat: $check paths from $port to $kind"
        set paths [find_timing_paths -from [get_ports $port] -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          puts $report "enable $check $port $kind none"
          continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
          if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
          }
        }
        set points [get_property $worst points]
        set network [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set to [get_full_name [get_property $worst endpoint]]
        puts $report [format "enable %s %s %s slack_ps %.2f delay_ps %.2f to %s" $check $port $kind [get_property $worst slack] $network $to]
        report_checks -from [get_ports $port] -to $ends -path_delay $delay -group_path_count 1 -digits 2 >> $out/enable_paths.rpt
      }
    }
  }
}

# Close the summary of shift mode, which writes no clock arrivals
if {$mode eq "shift"} {
  puts $report "end"
  close $report
  file rename -force $out/timing.txt.partial $out/timing.txt
  puts "flat: $corner shift done, reports in $out"
  exit 0
}

# Write the clock arrival at every register clock pin on clk. Macros and clock
# gates are no sinks of the tree. Each time is taken from the clock port, as
# early and late arrival of the source edge that triggers the register.
proc edge_arrival {pin mark} {
  with_output_to_variable text {
    report_arrival $pin
  }
  foreach line [split $text "\n"] {
    if {![regexp {^\(clk (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> found rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$found eq $mark} {
      if {[string is double -strict $rise_early]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early]} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return {}
}

set clock_file [open $out/clock_pins.txt.partial w]
puts $clock_file "corner $corner"
puts $clock_file "clocks $clocking"
set skipped 0
foreach {mark edge} {^ rise v fall} {
  set source [edge_arrival [get_ports clk] $mark]
  if {[llength $source] != 2} {
    puts "flat: no $edge arrival at the clk port"
    exit 1
  }
  foreach pin [all_registers -${edge}_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      incr skipped
      continue
    }
    set times [edge_arrival $pin $mark]
    if {[llength $times] != 2} {
      puts "flat: no clk arrival at [get_full_name $pin]"
      exit 1
    }
    set early [expr {[lindex $times 0] - [lindex $source 0]}]
    set late [expr {[lindex $times 1] - [lindex $source 1]}]
    puts $clock_file [format "sink %s %.2f %.2f" [get_full_name $pin] $early $late]
  }
}

# Write the arrival where clk enters each partition, at the cells that its
# clk net drives inside. Every copy has the same wire from its pin to them.
foreach partition $partitions {
  set inner [get_nets -quiet $partition/clk]
  if {$inner eq ""} {
    puts "flat: no clk net inside $partition"
    exit 1
  }
  set source [edge_arrival [get_ports clk] ^]
  foreach pin [get_pins -of_objects $inner -filter "direction == input"] {
    set times [edge_arrival $pin ^]
    if {[llength $times] != 2} {
      puts "flat: no clk arrival at [get_full_name $pin]"
      exit 1
    }
    set early [expr {[lindex $times 0] - [lindex $source 0]}]
    set late [expr {[lindex $times 1] - [lindex $source 1]}]
    puts $clock_file [format "entry %s %s %.2f %.2f" $partition [get_full_name $pin] $early $late]
  }
}
puts $clock_file "skipped $skipped"
puts $clock_file "end"
close $clock_file
file rename -force $out/clock_pins.txt.partial $out/clock_pins.txt

puts $report "end"
close $report
file rename -force $out/timing.txt.partial $out/timing.txt
puts "flat: $corner done, reports in $out"
