# Shift isolation ECO

# The routed top of release 1.1 takes one AND gate and one inverter in front of
# the output buffer of each valid and ready port, so that the port is held low
# while its shift enable is high. Each pair takes the place of filler cells
# next to the buffer, so no other cell moves, and only the nets that change
# are routed again.

# Read the finished base, since the ECO runs as a variant of the layout
source $::env(SCRIPTS_DIR)/load.tcl
set start_dir $::env(RESULTS_DIR)/../base
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(RESULTS_DIR)

# Ports and their shift enables
set gated_ports {
  probe_ready    scan_en
  fill_ready     scan_en
  rdreq_valid    scan_en
  rdresp_ready   scan_en
  result_valid   scan_en
  reg_ack        scan_en
  dma_east_valid scan_dma_en
  dma_west_ready scan_dma_en
}
set and_cell AND2x2_ASAP7_75t_L
set inverter_cell INVx1_ASAP7_75t_R
set repeater_cell BUFx4f_ASAP7_75t_R
set repeater_width [[[ord::get_db] findMaster $repeater_cell] getWidth]
set repeater_reach 100
set repeater_span 150

# Window of the tap's delay from the enable's port at the fast corner, in ps
# A port's enable path must be slow enough for hold at FF, where a tap on the
# enable's input buffer left fill_ready 0.3 ps short in flat timing, and fast
# enough for setup at SS within the 2 ns that the shift budgets leave a path
# from pin to pin, which a leaf of the DMA enable's tree missed by 283 ps at
# dma_west_ready (trial F2). The tree was built for slew alone, since the
# layout times the enables for hold only.
set tap_earliest 40
set tap_latest 400
set pair_width [expr {[[[ord::get_db] findMaster $inverter_cell] getWidth] \
  + [[[ord::get_db] findMaster $and_cell] getWidth]}]

# Collect the buffer tree of each enable
# Every net of the tree carries the enable itself, so any of its pins can feed
# a new inverter. Inverters on the enable belong to the logic and are not followed.
proc enable_tree {block port} {
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Earliest delay from the enable's port to a net's driver, at the fast corner
# The layout's constraints time the enables for hold only, so the early
# arrival is the one that they give.
proc driver_delay {net port} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        return [expr {[get_property $pin arrival_min] - [get_property [get_ports $port] arrival_min]}]
      }
    }
  }
  return ""
}

# Nearest pin of a tree net whose driver's delay lies within the window
proc nearest_tree_net {nets port x y earliest latest} {
  set best ""
  set best_distance 0
  set best_x 0
  set best_y 0
  foreach net $nets {
    set delay [driver_delay $net $port]
    if {![string is double -strict $delay] || $delay < $earliest || $delay > $latest} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        continue
      }
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $pin_x
        set best_y $pin_y
      }
    }
  }
  return [list $best $best_distance $best_x $best_y]
}

# Index the filler cells by row
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Find the run of abutting fillers nearest the buffer that holds the pair
# A run wider than the pair costs a refill, which counts as a few microns.
proc filler_run {fillers_by_row width x y reach refill_cost} {
  set best {}
  set best_cost 0
  dict for {row_y cells} $fillers_by_row {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $cells $last] cell_start cell_end
        if {$cell_start != $end} {
          break
        }
        set end $cell_end
        if {$end - $start >= $width} {
          # Put the pair at the end of the run nearer the buffer
          if {abs($start + $width / 2 - $x) <= abs($end - $width / 2 - $x)} {
            set pair_x $start
          } else {
            set pair_x [expr {$end - $width}]
          }
          set cost [expr {abs($pair_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$end - $start > $width} {
            set cost [expr {$cost + $refill_cost}]
          }
          if {$best eq "" || $cost < $best_cost} {
            set best [list $pair_x $row_y [lrange $cells $first $last]]
            set best_cost $cost
          }
          break
        }
      }
    }
  }
  return $best
}

# Take out the fillers of the best run for a cell row of the given width, and
# return its place, orientation and the removed fillers' names
proc take_fillers {index_name width x y reach dbu} {
  upvar $index_name fillers_by_row
  set run [filler_run $fillers_by_row $width $x $y [expr {$reach * $dbu}] [expr {5 * $dbu}]]
  if {$run eq ""} {
    return {}
  }
  lassign $run run_x run_y cells
  set orientation [[lindex $cells 0 2] getOrient]
  set removed [lmap cell $cells {lindex $cell 2}]
  set names [lmap inst $removed {$inst getName}]
  dict set fillers_by_row $run_y [lmap cell [dict get $fillers_by_row $run_y] {
    if {[lindex $cell 2] in $removed} continue
    set cell
  }]
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  return [list $run_x $run_y $orientation $names]
}

# Time the start
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

# Open the incremental route before the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Rows searched above and below each buffer, in um
set reach 40

set trees [dict create]
set touched_nets {}
set removed_fillers {}
set added_cells {}
foreach {port enable} $gated_ports {
  if {![dict exists $trees $enable]} {
    dict set trees $enable [enable_tree $block $enable]
  }

  # Find the port's output buffer and the net that feeds it
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 990 "eco: no buffer drives $port"
  }
  set buffer_name [$buffer getName]
  set feed_net [[$buffer findITerm A] getNet]
  set buffer_box [$buffer getBBox]
  set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
  set buffer_y [$buffer_box yMin]

  # Take the fillers out where the pair goes
  lassign [take_fillers fillers_by_row $pair_width $buffer_x $buffer_y $reach $dbu] run_x run_y orientation cells
  if {$run_x eq ""} {
    utl::error FLW 991 "eco: no room of [expr {double($pair_width) / $dbu}] um within $reach um of $buffer_name"
  }
  lappend removed_fillers {*}$cells

  # Place the inverter and the gate, the gate on the side nearer the buffer
  set gate u_shift_isolation_$port
  set inverter u_shift_isolation_${port}_enable
  set inverter_width [[[ord::get_db] findMaster $inverter_cell] getWidth]
  if {$run_x + $pair_width / 2 <= $buffer_x} {
    set inverter_x $run_x
    set gate_x [expr {$run_x + $inverter_width}]
  } else {
    set gate_x $run_x
    set inverter_x [expr {$run_x + $pair_width - $inverter_width}]
  }
  make_instance $gate $and_cell
  make_instance $inverter $inverter_cell
  place_inst -name $gate -location [list [expr {double($gate_x) / $dbu}] [expr {double($run_y) / $dbu}]] \
    -orientation $orientation -status FIRM
  place_inst -name $inverter -location [list [expr {double($inverter_x) / $dbu}] [expr {double($run_y) / $dbu}]] \
    -orientation $orientation -status FIRM
  lappend added_cells $gate $inverter

  # Feed the enable from the nearest net of its tree
  lassign [nearest_tree_net [dict get $trees $enable] $enable $gate_x $run_y $tap_earliest $tap_latest] \
    tree_net tree_distance tap_x tap_y
  if {$tree_net eq ""} {
    utl::error FLW 994 "eco: no net of the $enable tree lies $tap_earliest to $tap_latest ps from its port"
  }
  set feed_name [$feed_net getName]
  set tree_name [$tree_net getName]
  set enable_net ${gate}_enable_n
  set gated_net ${gate}_out
  make_net $enable_net
  make_net $gated_net

  # Rewire the buffer's input through the gate
  # Port buffers are kept from the repairs as dont_touch, which also bars
  # their pins from new nets, so the mark is lifted for the edit and put back.
  set buffer_kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch false
  disconnect_pin $feed_name $buffer_name/A
  connect_pin $feed_name $gate/A
  connect_pin $gated_net $gate/Y
  connect_pin $gated_net $buffer_name/A
  connect_pin $enable_net $inverter/Y
  connect_pin $enable_net $gate/B
  connect_pin $tree_name $inverter/A
  $buffer setDoNotTouch $buffer_kept
  lappend touched_nets $feed_name $tree_name $enable_net $gated_net

  puts [format "eco: %-15s buffer %s at (%.3f, %.3f), pair at (%.3f, %.3f) %s, %d fillers out, enable from %s (%.1f um, %.1f ps at FF)" \
    $port $buffer_name [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] \
    [expr {double($run_x) / $dbu}] [expr {double($run_y) / $dbu}] $orientation [llength $cells] \
    $tree_name [expr {double($tree_distance) / $dbu}] [driver_delay $tree_net $enable]]

  # Repeat a far enable along its branch
  # A branch longer than repeater_reach gets a chain of buffers from the tap,
  # one every repeater_span at most: the north ports' 132 um branch, fed by
  # the tree buffer alone, broke the slew limit (322.8 ps at SS, trial F1).
  # The last repeated net joins the tree, so that a port next to this one
  # takes it.
  if {$tree_distance > $repeater_reach * $dbu} {
    set count [expr {int(ceil(double($tree_distance) / ($repeater_span * $dbu)))}]
    set driver_net $tree_name
    disconnect_pin $tree_name $inverter/A
    for {set index 0} {$index < $count} {incr index} {
      set target_x [expr {$tap_x + ($gate_x - $tap_x) * $index / $count}]
      set target_y [expr {$tap_y + ($run_y - $tap_y) * $index / $count}]
      lassign [take_fillers fillers_by_row $repeater_width $target_x $target_y $reach $dbu] \
        repeater_x repeater_y repeater_orientation cells
      if {$repeater_x eq ""} {
        utl::error FLW 993 "eco: no room for repeater $index of $port within $reach um"
      }
      lappend removed_fillers {*}$cells
      set repeater ${gate}_enable_buffer_$index
      set repeated_net ${gate}_enable_repeated_$index
      make_instance $repeater $repeater_cell
      place_inst -name $repeater -location [list [expr {double($repeater_x) / $dbu}] [expr {double($repeater_y) / $dbu}]] \
        -orientation $repeater_orientation -status FIRM
      make_net $repeated_net
      connect_pin $driver_net $repeater/A
      connect_pin $repeated_net $repeater/Y
      lappend added_cells $repeater
      lappend touched_nets $repeated_net
      set driver_net $repeated_net
      puts [format "eco: %-15s repeater %d at (%.3f, %.3f) %s, %d fillers out" $port $index \
        [expr {double($repeater_x) / $dbu}] [expr {double($repeater_y) / $dbu}] $repeater_orientation [llength $cells]]
    }
    connect_pin $driver_net $inverter/A
    dict lappend trees $enable [$block findNet $driver_net]
  }
}

# Fill what the pairs left of the runs, and connect the new cells' supplies
set fillers_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set refill [expr {[llength [$block getInsts]] - $fillers_before}]
global_connect

# Route the touched nets again
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Record what changed
set record [open $eco_dir/eco_changes.txt w]
puts $record "added [llength $added_cells]: [join $added_cells { }]"
puts $record "removed fillers [llength $removed_fillers]: [join $removed_fillers { }]"
puts $record "new fillers $refill"
puts $record "rerouted nets [llength $touched_nets]: [join $touched_nets { }]"
close $record

# Time the touched ports
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach {port enable} $gated_ports {
  report_checks -through [get_ports $port] -format full_clock_expanded -digits 1
}
puts [format "eco: %d cells added, %d fillers removed, %d fillers added, %d nets rerouted, %d router violations" \
  [llength $added_cells] [llength $removed_fillers] $refill [llength $touched_nets] $violations]
puts [format "eco: setup WNS %.1f ps (start %.1f), hold WNS %.1f ps (start %.1f), layout constraints" \
  [worst_slack -max] $start_setup [worst_slack -min] $start_hold]
if {$violations > 0} {
  utl::error FLW 992 "eco: $violations router violations remain"
}

write_db $eco_dir/6_1_fill.odb
file copy -force $start_dir/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $start_dir/6_final.sdc $eco_dir/6_final.sdc
