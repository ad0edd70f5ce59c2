# Constraints of one mode at one corner, with every reference resolved

foreach name {VIEW_CORNER VIEW_LIBS VIEW_DB VIEW_SPEF VIEW_MODE VIEW_MODE_SDC VIEW_SDC_OUT VIEW_SDC_REFERENCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_DB) $::env(VIEW_SPEF)] $::env(VIEW_MODE_SDC)] {
  if {![file readable $path]} {
    puts "views: $path is missing"
    exit 1
  }
}
set out $::env(VIEW_SDC_OUT)
set reference_out $::env(VIEW_SDC_REFERENCE_OUT)

# Time the routed level with its own parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set design [[ord::get_db_block] getName]

# Read the mode as sign-off does: drivers on, the layout's variants off, tree built
unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out.raw

# Time each shift enable from its pin to registers and to outputs, for a note at
# the head of both files
set enable_notes {}
if {[info exists ::env(VIEW_ENABLES)] && [llength $::env(VIEW_ENABLES)] > 0} {
  lappend enable_notes "# Worst setup paths of each shift enable from its pin at this corner"
  foreach port $::env(VIEW_ENABLES) {
    foreach {kind ends} [list registers [all_registers -data_pins] outputs [all_outputs]] {
      set paths [find_timing_paths -from [get_ports $port] -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        if {$kind eq "registers"} {
          puts "views: no setup path from $port to registers in $::env(VIEW_MODE)"
          exit 1
        }
        lappend enable_notes "# $port to $kind: none"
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
      set end [get_full_name [get_property $worst endpoint]]
      lappend enable_notes [format "# %s to %s: setup slack %.1f ps, %.1f ps from the pin to %s" $port $kind [get_property $worst slack] $network $end]
      puts [format "views: %s to %s setup slack %.2f ps, %.2f ps from the pin to %s" $port $kind [get_property $worst slack] $network $end]
    }
  }
}

# Early and late clock arrival at a register's clock pin, from its rising source edge
proc pin_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 [get_pins $pin]
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } $line -> clock early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Keep the written constraints with their reference pins, for a timer that
# reads the netlist
set source [open $out.raw r]
set target [open $reference_out.partial w]
puts $target "# $design constraints, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER), with reference pins"
foreach note $enable_notes {
  puts $target $note
}
set references 0
while {[gets $source line] >= 0} {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    incr references
  }
  puts $target $line
}
close $source
close $target
file rename -force $reference_out.partial $reference_out
puts "views: $design $::env(VIEW_MODE) $::env(VIEW_CORNER) constraints with reference pins $reference_out ($references port delays)"

# Replace each reference pin by its arrival. An input's late budget counts from
# the late arrival and its early one from the early arrival; an output's
# required time counts the other way round.
set source [open $out.raw r]
set target [open $out.partial w]
puts $target "# $design constraints, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER)"
foreach note $enable_notes {
  puts $target $note
}
set resolved 0
array set seen {}
while {[gets $source line] >= 0} {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind value middle pin rest]} {
    if {![info exists arrival($pin)]} {
      set arrival($pin) [pin_arrival $pin]
      if {[llength $arrival($pin)] != 2} {
        puts "views: no clock arrival at the reference pin $pin"
        exit 1
      }
    }
    lassign $arrival($pin) early late
    set late_side [expr {[string first " -max" " $middle $rest"] >= 0}]
    if {$kind eq "input"} {
      set offset [expr {$late_side ? $late : $early}]
      set value [expr {$value + $offset}]
    } else {
      set offset [expr {$late_side ? $early : $late}]
      set value [expr {$value - $offset}]
    }
    set line [format "%s %.4f %s %s" $command $value $middle $rest]
    incr resolved
    set seen($pin) 1
  }
  if {[string match "*-reference_pin*" $line] || [string match "*\$*" $line]} {
    puts "views: cannot resolve the line: $line"
    exit 1
  }
  puts $target $line
}
close $source

# Note each reference's arrival, which bounds the pessimism that resolving adds
foreach pin [lsort [array names seen]] {
  lassign $arrival($pin) early late
  puts $target [format "# reference %s early %.4f late %.4f" $pin $early $late]
  puts [format "views: reference %s arrives at %.2f to %.2f ps" $pin $early $late]
}
close $target
file rename -force $out.partial $out
puts "views: $design $::env(VIEW_MODE) $::env(VIEW_CORNER) constraints $out ($resolved port delays resolved)"

# Bound each port under a max-delay exception at the block's pin, with what the
# block's own path from the pin leaves of the bound. A timing model has no
# arc for such a port, so the next level applies this bound to the model's pin.
if {[info exists ::env(VIEW_RESETS_OUT)] && $::env(VIEW_RESETS_OUT) ne ""} {
  set resets_out $::env(VIEW_RESETS_OUT)
  file delete -force $resets_out
  set source [open $out.raw r]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set bounds {}
  set hold_free {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[regexp {^set_false_path -hold -from (.*)$} $line -> from] && [string first " -to " $from] < 0} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        lappend hold_free $port
      }
    }
    if {![string match "set_max_delay *" $line] || [string first " -to " $line] >= 0
        || ![regexp {^set_max_delay (.*) -from (.*) (\S+)$} $line -> options from limit]} {
      continue
    }
    set ports [regexp -all -inline {get_ports \{([^\}]+)\}} $from]
    if {![llength $ports] || [string first "get_" [regsub -all {get_ports \{[^\}]+\}} $from ""]] >= 0
        || ![string is double -strict $limit]} {
      puts "views: cannot read the exception: $line"
      exit 1
    }
    foreach {match port} $ports {
      set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] != 1} {
        puts "views: no timed path from $port under its max-delay exception"
        exit 1
      }
      set path [lindex $paths 0]
      set start [lindex [get_property $path points] 0]
      set remaining [expr {[get_property $path slack] + [get_property $start arrival]}]
      lappend bounds $port $options $limit $remaining [get_full_name [get_property $path endpoint]]
    }
  }
  if {[llength $bounds]} {
    set target [open $resets_out.partial w]
    puts $target "# $design port bounds at the block's pins, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER)"
    puts $target "# Apply them to every instance of $design. Each is what the block's own path from the pin leaves"
    puts $target "# of the port's max-delay bound, timed from the pin with the port driver of the constraints."
    foreach {port options limit remaining endpoint} $bounds {
      set pins "\[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name == $design\"\] -filter \"lib_pin_name == $port\"\]"
      puts $target [format "# %s: %.4f of %s, worst end %s" $port $remaining $limit $endpoint]
      puts $target [format "set_max_delay %.4f %s -to %s" $remaining $options $pins]
      if {$port in $hold_free} {
        puts $target "# Leave hold unchecked at the pin, as the block's constraints do at the port, because"
        puts $target "# the pin's synchronizer absorbs any skew."
        puts $target "set_false_path -hold -to $pins"
      }
      puts [format "views: %s bound at the pin %.2f of %s ps (worst end %s)" $port $remaining $limit $endpoint]
    }
    close $target
    file rename -force $resets_out.partial $resets_out
    puts "views: $design $::env(VIEW_CORNER) port bounds $resets_out ([expr {[llength $bounds] / 5}] ports)"
  } else {
    puts "views: $design has no max-delay exception from a port"
  }
}
file delete $out.raw
