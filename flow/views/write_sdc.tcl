# Constraints of one mode at one corner, with every reference resolved

foreach name {VIEW_CORNER VIEW_LIBS VIEW_DB VIEW_SPEF VIEW_MODE VIEW_MODE_SDC VIEW_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_MODE_SDC)]] {
  if {![file readable $path]} {
    puts "views: $path is missing"
    exit 1
  }
}
set out $::env(VIEW_SDC_OUT)

# Time the routed level with its own parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set design [[ord::get_db_block] getName]

# Read the mode as sign-off does: drivers on, scan_en held, tree built
unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out.raw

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

# Replace each reference pin by its arrival. An input's late budget counts from
# the late arrival and its early one from the early arrival; an output's
# required time counts the other way round.
set source [open $out.raw r]
set target [open $out.partial w]
puts $target "# $design constraints, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER)"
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
file delete $out.raw
file rename -force $out.partial $out
puts "views: $design $::env(VIEW_MODE) $::env(VIEW_CORNER) constraints $out ($resolved port delays resolved)"
