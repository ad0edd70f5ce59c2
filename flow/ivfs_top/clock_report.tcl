# Clock and timing report of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_DIR)/clock_procs.tcl
set stage [file rootname $::env(STAGE_ODB)]
load_design $::env(STAGE_ODB) $stage.sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $stage]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/${stage}_clock.rpt
set file [open $report w]
proc note {text} {
  upvar file file
  puts $file $text
  puts "clock report: $text"
}
note "$stage, [join $::env(CORNERS) { and }] corners, $parasitics parasitics"

# Find the taps and the registers of each clock, by their names in the database
set taps [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ivfs_group" ? [get_pins [$inst getName]/clk] : [continue]}
}]
set registered {}
foreach clock {clk reg_clk} {
  set registers($clock) [register_clock_pins $clock]
  foreach pin $registers($clock) {
    dict set registered [[$block findInst [get_full_name [$pin instance]]] getName] $clock
  }
}

# Measure the taps, the registers and the partitions' registers at each corner
foreach corner $::env(CORNERS) {
  set times [lmap pin $taps {clock_arrival $pin $corner}]
  set insertion [group_insertion $corner [get_property [lindex $taps 0] slew_max_rise]]
  set tap_low($corner) [tcl::mathfunc::min {*}$times]
  set tap_high($corner) [tcl::mathfunc::max {*}$times]
  note [format "%-5s taps %s ps, spread %.2f ps" $corner [join [lmap time $times {format %.1f $time}] " "] \
    [expr {$tap_high($corner) - $tap_low($corner)}]]
  foreach clock {clk reg_clk} {
    set arrivals($clock,$corner) {}
    foreach pin $registers($clock) {
      dict set arrivals($clock,$corner) [[$block findInst [get_full_name [$pin instance]]] getName] [clock_arrival $pin $corner]
    }
    set values [dict values $arrivals($clock,$corner)]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low($clock,$corner) [tcl::mathfunc::min {*}$values]
    set high($clock,$corner) [tcl::mathfunc::max {*}$values]
    note [format "%-5s %-7s %5d registers from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner $clock \
      [llength $values] $low($clock,$corner) $high($clock,$corner) $mean($clock,$corner) \
      [expr {$high($clock,$corner) - $low($clock,$corner)}]]
  }
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ivfs_group"} {
      lappend offsets [expr {[clock_arrival [get_pins [$inst getName]/clk] $corner] - $mean(clk,$corner)}]
    }
  }
  note [format "%-5s %d memories from %.1f to %.1f ps off the mean of the registers" $corner [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set group_low [expr {$tap_low($corner) + $insertion}]
  set group_high [expr {$tap_high($corner) + $insertion}]
  note [format "%-5s partitions' registers at %.1f ps (taps and %.1f ps inside), %.1f ps from the top's mean" \
    $corner $group_high $insertion [expr {($group_low + $group_high) / 2.0 - $mean(clk,$corner)}]]
  note [format "%-5s clk block-wide from %.1f to %.1f ps, skew %.1f ps" $corner \
    [expr {min($low(clk,$corner), $group_low)}] [expr {max($high(clk,$corner), $group_high)}] \
    [expr {max($high(clk,$corner), $group_high) - min($low(clk,$corner), $group_low)}]]
}

# Find the registers on port paths
# Walk from each port through logic to the first registers, forward from
# inputs and backward to outputs. Clock, reset and scan ports are left out,
# because the resets only reach synchronizers and the scan ports are held in
# the functional mode. The walk stops at clock pins and clock gates.
set skipped {clk reg_clk rst_n reg_rst_n dma_rst_n scan_en scan_in* scan_out*}
set port_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[lsearch -exact [lmap pattern $skipped {string match $pattern $name}] 1] >= 0 || [$port getNet] eq "NULL"} {
    continue
  }
  set direction [$port getIoType]
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {!(($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal]))} {
        continue
      }
      if {[dict exists $registered $inst_name]} {
        dict set port_registers $inst_name [dict get $registered $inst_name]
        continue
      }
      set gate 0
      set next {}
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} {
          continue
        }
        if {[$other isOutputSignal] && [sta::is_clock [get_pins [$other getName]]]} {
          set gate 1
        }
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend next [$other getNet]
        }
      }
      if {!$gate} {
        lappend pending {*}$next
      }
    }
  }
}
foreach corner $::env(CORNERS) {
  foreach clock {clk reg_clk} {
    set worst 0.0
    set worst_inst ""
    set count 0
    dict for {inst clock_of} $port_registers {
      if {$clock_of ne $clock} {
        continue
      }
      incr count
      set offset [expr {[dict get $arrivals($clock,$corner) $inst] - $mean($clock,$corner)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_inst $inst
      }
    }
    note [format "%-5s %-7s %d registers on port paths, at most %.1f ps from the mean (%s)" $corner $clock $count \
      $worst $worst_inst]
  }
}

# Report the slack at each corner
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
    }
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    note [format "%-5s worst %s slack %s ps" $corner [dict get {max setup min hold} $side] $worst]
  }
}
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  with_output_to_variable text $command
  note "all corners, $command: [string trim $text]"
}

# Count the cells and the hold buffers
set cell_area 0.0
set count 0
set buffers 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr count
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
}
note [format "%d cells, %.0f um2; %d named as hold buffers, %.1f um2 (%.2f%%)" $count $cell_area \
  $buffers $buffer_area [expr {100.0 * $buffer_area / $cell_area}]]
close $file
