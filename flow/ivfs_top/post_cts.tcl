# After the clock tree

source $::env(TOP_DIR)/clock_procs.tcl

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
global block db dbu buffer_master buffer_width row_height site_width
global centre_net centre_pin branch centre_x chain_y band_middle band_bottom
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(HTREE_BUFFER)]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set band_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Find the H's centre, the branch buffer and the partitions' clock pins
set branch [$block findInst htree_branch]
if {$branch eq "NULL"} {
  utl::error FLW 971 "post cts: no htree_branch, so the H-tree was not built"
}
set centre_net [[$branch findITerm A] getNet]
set centre_pin ""
foreach iterm [$centre_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set centre_pin [get_pins [$iterm getName]]
  }
}
set branch_net [[$branch findITerm Y] getNet]
set taps {}
set band_bottom $band_middle
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ivfs_group"} {
    lappend taps [get_pins [$inst getName]/clk]
    set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    if {$top < $band_middle} {
      set band_bottom [expr {min($band_bottom, $top)}]
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaves of the register tree
# A leaf drives registers. Leaves behind clock gates are left out, because
# the memories run on the free clock.
set leaves {}
set pending [list $branch_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [signal_term $inst output]
    if {[signal_term $inst input] ne "" && $output ne "" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    } elseif {$output eq "" || ![sta::is_clock [get_pins [$output getName]]]} {
      incr registers
    }
  }
  if {$registers > 0 && $net ne $branch_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 972 "post cts: no leaf buffers below htree_branch"
}

# Hang the memories on the register tree
# Each memory's clock pin gets a buffer beside the nearest leaf, fed from that
# leaf's own input, so that it sees the same cells as the registers there. The
# buffer stands at the leaf, not at the memory, because a long wire on the
# leaf's input would make all of that leaf's registers late.
set hung 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ivfs_group"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  incr hung
  set copy [odb::dbInst_create $block $buffer_master memory_clock_buf_$hung]
  set net [odb::dbNet_create $block memory_clock_$hung]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[signal_term $nearest input] getNet]
  [$copy findITerm Y] connect $net
  $pin connect $net
  lassign [$nearest getLocation] x y
  $copy setLocation [expr {$x + [[$nearest getMaster] getWidth]}] $y
  $copy setPlacementStatus PLACED
  puts [format "post cts: %s clocked beside %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}
puts "post cts: $hung memories hung on the register tree"
detailed_placement
estimate_parasitics -placement

# Measure the partitions and the top's registers without a delay chain
set ::clock_tree_built 1
set registers [register_clock_pins clk]
foreach corner $::env(CORNERS) {
  set tap($corner) 0.0
  foreach pin $taps {
    set tap($corner) [expr {$tap($corner) + [clock_arrival $pin $corner] / [llength $taps]}]
  }
  set target($corner) [expr {$tap($corner) + [group_insertion $corner [get_property [lindex $taps 0] slew_max_rise]]}]
  set mean($corner) [mean_arrival $registers $corner]
  set need($corner) [expr {$target($corner) - $mean($corner)}]
  set base($corner) [expr {[clock_arrival [get_pins htree_branch/A] $corner] - [clock_arrival $centre_pin $corner]}]
  puts [format "post cts: %-5s taps %.1f ps, partitions' registers %.1f ps, top's %d registers %.1f ps, %.1f ps short" \
    $corner $tap($corner) $target($corner) [llength $registers] $mean($corner) $need($corner)]
}

# Delay the branch to the partitions' registers
# A chain of buffers stands between the H's centre and htree_branch. Its
# first stage stands at the centre, so that the arms see the same load, and
# the others run back and forth across the band below the stream buffer, span
# apart. The cells' delay shrinks at FF and the wire's does not, so the span
# sets how the chain scales between corners and the count sets its length.
set chain_y [expr {($band_bottom + $band_middle) / 2.0}]
proc build_chain {stages span} {
  global block centre_net branch centre_x chain_y row_height band_middle
  unset_dont_touch [get_nets [$centre_net getName]]
  unset_dont_touch [get_cells [$branch getName]]
  foreach inst [$block getInsts] {
    if {[string match htree_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set net $centre_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$centre_x + ($stage % 2 ? -0.5 : 0.5) * $span}]
    set y [expr {$chain_y + $stage * $row_height}]
    if {$stage == 1} {
      set x $centre_x
      set y [expr {$band_middle + 2 * $row_height}]
    }
    set net [add_buffer htree_delay_$stage $net $x $y 0]
  }
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $net
  set_dont_touch [get_nets [$centre_net getName]]
  set_dont_touch [get_cells [$branch getName]]
  estimate_parasitics -placement
}

# Return the delay from the H's centre to the branch buffer at each corner
proc chain_delay {} {
  global centre_pin
  set delays {}
  foreach corner $::env(CORNERS) {
    dict set delays $corner [expr {[clock_arrival [get_pins htree_branch/A] $corner] - [clock_arrival $centre_pin $corner]}]
  }
  return $delays
}

# Return {error stages span} of the chain whose worst miss over the corners is
# smallest. Build and measure name procedures, the measure returns a figure at
# each corner, and each span is calibrated from chains of short and long
# stages, which give one stage and the chain's ends.
proc fit_chain {build measure base need short long stages_max} {
  set choice {}
  for {set span 0} {$span <= $::env(BRANCH_SPAN_MAX)} {incr span 10} {
    $build $short $span
    set first [$measure]
    $build $long $span
    set second [$measure]
    foreach corner $::env(CORNERS) {
      set stage($corner) [expr {([dict get $second $corner] - [dict get $first $corner]) / double($long - $short)}]
      set ends($corner) [expr {[dict get $first $corner] - $short * $stage($corner) - [dict get $base $corner]}]
    }
    for {set stages 1} {$stages <= $stages_max} {incr stages} {
      set error 0.0
      foreach corner $::env(CORNERS) {
        set miss [expr {$ends($corner) + $stages * $stage($corner) - [dict get $need $corner]}]
        set error [expr {max($error, abs($miss))}]
      }
      if {![llength $choice] || $error < [lindex $choice 0]} {
        set choice [list $error $stages $span]
      }
    }
    puts [format "post cts: span %3d um, stage %.1f ps at SS and %.1f ps at FF" $span $stage(slow) $stage(fast)]
  }
  return $choice
}

# Calibrate the branch's chain from chains of two and six
set choice {}
if {$need(slow) > $::env(BRANCH_TOLERANCE)} {
  set choice [fit_chain build_chain chain_delay [array get base] [array get need] 2 6 $::env(BRANCH_STAGES_MAX)]
}

# Build the best chain, or none
if {[llength $choice]} {
  lassign $choice error stages span
  build_chain $stages $span
  puts [format "post cts: delay chain of %d stages %d um apart, expected within %.1f ps at every corner" \
    $stages $span $error]
} else {
  build_chain 0 0
  puts "post cts: no delay chain, the top's registers need no delay"
}
set delays [chain_delay]
foreach corner $::env(CORNERS) {
  set shift [expr {[dict get $delays $corner] - $base($corner)}]
  set miss [expr {$shift - $need($corner)}]
  puts [format "post cts: %-5s chain %.1f ps, top's registers %.1f ps from the partitions' registers" $corner $shift $miss]
  if {abs($miss) > $::env(BRANCH_TOLERANCE)} {
    utl::warn FLW 973 "the top's registers miss the partitions' by [format %.1f $miss] ps at $corner"
  }
}

# Delay reg_clk to the top's registers
# In shift mode one scan clock drives clk and reg_clk, and the paths between
# the register port and the core get hold checks, but the register port's tree
# is far shorter than the H and the branch. A chain of the H's buffers between
# the reg_clk pin and that tree brings its registers to the top's registers at
# both corners. The chain stands in the band's first whole rows above the
# channel, where the pin's wire enters the band and most of the register port's
# registers are placed, and the tree's root buffer moves beside its last
# stage. Left at the pin, the root would take the clock back down the channel
# and up again.
global register_net register_loads register_roots register_pins register_floor register_pin_x

# Find the band's lowest row that runs across every span
set reach [expr {round(($::env(BRANCH_SPAN_MAX) / 2.0 + 2 * $buffer_width) * $dbu)}]
set register_floor ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  if {$low >= $band_bottom && [$box xMin] <= round($centre_x * $dbu) - $reach &&
      [$box xMax] >= round($centre_x * $dbu) + $reach && ($register_floor eq "" || $low < $register_floor)} {
    set register_floor $low
  }
}
if {$register_floor eq ""} {
  utl::error FLW 975 "post cts: no band row runs across the reg_clk chain's spans"
}
set register_net [[$block findBTerm reg_clk] getNet]
unset_dont_touch [get_nets [$register_net getName]]
set register_loads {}
set register_roots {}
foreach iterm [$register_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend register_loads $iterm
  set inst [$iterm getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend register_roots [list $inst {*}[$inst getLocation]]
  }
}
set register_pins [register_clock_pins reg_clk]
set registers [register_clock_pins clk]

# Drive the wire up the channel from a stage beside the pin
# A timing model lumps the wire of a clock pin's own net as a load without its
# resistance. Stage 0 therefore stands next to the pin, as the H's first trunk
# buffer does, so that the wire up to the band stays inside the model's arcs.
# The port buffers fill the strip's rows next to the pin, so it takes the
# first free place in the strip above it.
set register_pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set register_pin_x [expr {([$register_pin_box xMin] + [$register_pin_box xMax]) / 2.0 / $dbu}]

proc build_register_chain {stages span} {
  global block dbu register_net register_loads register_roots centre_x row_height register_floor buffer_width \
    register_pin_x
  foreach iterm $register_loads {
    $iterm disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match reg_clk_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set strip_rows [expr {int(round($::env(PORT_STRIP) / $row_height)) - 2}]
  set net [add_buffer reg_clk_delay_0 $register_net $register_pin_x [expr {$row_height * 2}] 0 $strip_rows]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$centre_x + ($stage % 2 ? -0.5 : 0.5) * $span}]
    if {$stage == 1} {
      set x $centre_x
    }
    set y [expr {$register_floor + ($stage - 1) * $row_height}]
    set net [add_buffer reg_clk_delay_$stage $net $x $y 0]
  }
  foreach iterm $register_loads {
    $iterm connect $net
  }
  foreach root $register_roots {
    lassign $root inst x y
    if {$stages > 0} {
      lassign [[$block findInst reg_clk_delay_$stages] getLocation] x y
      set x [expr {$x + round($buffer_width * $dbu)}]
    }
    $inst setLocation $x $y
  }
  estimate_parasitics -placement
}

# Return the mean arrival at the register port's registers at each corner
proc register_arrival {} {
  global register_pins
  set arrivals {}
  foreach corner $::env(CORNERS) {
    dict set arrivals $corner [mean_arrival $register_pins $corner]
  }
  return $arrivals
}

set register_base [register_arrival]
set register_need {}
foreach corner $::env(CORNERS) {
  set top_mean [mean_arrival $registers $corner]
  dict set register_need $corner [expr {$top_mean - [dict get $register_base $corner]}]
  puts [format "post cts: %-5s top's registers %.1f ps, register port's %d registers %.1f ps, %.1f ps short" \
    $corner $top_mean [llength $register_pins] [dict get $register_base $corner] [dict get $register_need $corner]]
}
set choice {}
if {[dict get $register_need slow] > $::env(BRANCH_TOLERANCE)} {
  set choice [fit_chain build_register_chain register_arrival $register_base $register_need 8 24 \
    $::env(REG_CLK_STAGES_MAX)]
}
if {[llength $choice]} {
  lassign $choice error stages span
  build_register_chain $stages $span
  puts [format "post cts: reg_clk chain of %d stages %d um apart, expected within %.1f ps at every corner" \
    $stages $span $error]
} else {
  build_register_chain 0 0
  puts "post cts: no reg_clk chain, the register port's registers need no delay"
}
set arrivals [register_arrival]
foreach corner $::env(CORNERS) {
  set miss [expr {[dict get $arrivals $corner] - [dict get $register_base $corner] - [dict get $register_need $corner]}]
  puts [format "post cts: %-5s register port's registers at %.1f ps, %.1f ps from the top's registers" $corner \
    [dict get $arrivals $corner] $miss]
  if {abs($miss) > $::env(BRANCH_TOLERANCE)} {
    utl::warn FLW 974 "the register port's registers miss the top's by [format %.1f $miss] ps at $corner"
  }
}

# Keep the chains as built, on the H's rule
foreach inst [$block getInsts] {
  if {[string match htree_delay_* [$inst getName]] || [string match reg_clk_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    set_dont_touch [get_nets [$net getName]]
    assign_ndr -ndr htree -net [$net getName]
  }
}

# Keep the clock trees as built
# The repairs would otherwise resize tree cells for setup and hold, which
# moves whole leaves away from the balanced arrival.
set kept 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$iterm getName]]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
      break
    }
  }
}
puts "post cts: $kept cells of the clock trees kept as built"
detailed_placement

# Read the constraints again, so that the port budgets count from the tree
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the hold buffers added since the names in before were taken, their
# area and the area of every cell
proc count_hold {before} {
  global block dbu
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $count $hold_area $cell_area]
}

# Return the names of every instance
proc instance_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Repair setup, then hold, and count the hold buffers that both add
set before [instance_names]
repair_timing_helper -setup

# Repair hold with buffers only
# A hold miss at the top is mostly at a port input, which goes straight to a
# register and has little setup to spare. The delay cells, which the
# platform's list bars with every other xp cell, slow down about three times
# as much as buffers from FF to SS, so they stay barred here.
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lassign [count_hold $before] hold_count hold_area cell_area
puts [format "post cts: %d hold buffers, %.1f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Repair hold in shift mode
# The shift constraints put one clock on clk and reg_clk and free both
# enables, so the paths between the register port and the core and those from
# the enables' pins get hold checks here. Reading them drops reg_clk and every
# exception that names it, and the functional constraints bring both back.
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "post cts: shift mode, hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
set before [instance_names]
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lassign [count_hold $before] shift_count shift_area cell_area
puts [format "post cts: shift mode, %d hold buffers, %.1f um2, hold WNS %.1f ps" $shift_count $shift_area \
  [worst_slack -min]]

# Read the functional constraints again
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
