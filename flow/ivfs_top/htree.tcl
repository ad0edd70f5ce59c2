# Clock H-tree

source $::env(TOP_DIR)/clock_procs.tcl

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
global block db dbu buffer_master buffer_width row_height site_width
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set band_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set buffer_master [$db findMaster $::env(HTREE_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 951 "htree: no cell $::env(HTREE_BUFFER)"
}
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the clock port, the partitions' clock pins and the memories' clock pins
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 952 "htree: no clk port"
}
set root_net [$port getNet]
set taps {}
set memories {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {$master eq [$db findMaster ivfs_group]} {
    lappend taps $iterm
  } elseif {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}
if {[llength $taps] != 4} {
  utl::error FLW 953 "htree: found [llength $taps] partition clock pins on clk, not 4"
}
puts "htree: 4 partition clock pins, [llength $memories] memory clock pins and [llength $sinks] sinks of the top on clk"

# Take every load off the port's net
# The memories stay off until the tree is built, and are then hung on the
# register tree. The tree builder would give them a tree of their own, which
# clocks them well ahead of the registers that they talk to.
foreach iterm [concat $taps $memories $sinks] {
  $iterm disconnect
}

# Return the middle of the gap between supply straps on a layer nearest a point
# A strap's stacks to the straps of its net on other layers close M6 and M7
# over it, and the global router led H nets over such stacks down to M4 and
# M5 past them. The trunk's buffers below the centre therefore stand midway
# between two M5 straps, and the arms run midway between two M8 straps,
# which moves them by less than 1.4 um.
proc strap_gap {layer vertical point low high} {
  global block dbu
  set straps {}
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net eq "NULL"} {
      utl::error FLW 975 "htree: no $supply net"
    }
    foreach swire [$supply_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
        }
        if {$along_low <= $low * $dbu && $along_high >= $high * $dbu
            && abs(($across_low + $across_high) / 2.0 / $dbu - $point) < 5.0} {
          lappend straps [list [expr {$across_low / double($dbu)}] [expr {$across_high / double($dbu)}]]
        }
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set best ""
  foreach before [lrange $straps 0 end-1] after [lrange $straps 1 end] {
    set middle [expr {([lindex $before 1] + [lindex $after 0]) / 2.0}]
    if {[lindex $after 0] - [lindex $before 1] > 0.5
        && ($best eq "" || abs($middle - $point) < abs($best - $point) - 1e-6)} {
      set best $middle
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "htree: no gap between $layer straps within 5 um of $point um"
  }
  return $best
}
set trunk_x [strap_gap M5 1 $centre_x [expr {$band_middle / 2.0}] $band_middle]
set arm_y [strap_gap M8 0 $band_middle [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]]
puts [format "htree: trunk at x = %.3f um and arms at y = %.3f um, between supply straps" $trunk_x $arm_y]

# Run the trunk up the south channel to the centre of the band
# The first buffer stands next to the pin, the others at equal steps up to the
# centre, at most HTREE_SEGMENT apart. The last one stands at the centre of
# the arms, so that both arms see the same wire.
set pin_y [expr {$row_height * 2}]
set steps [expr {int(ceil(($band_middle - $pin_y) / $::env(HTREE_SEGMENT)))}]
set net $root_net
for {set step 0} {$step < $steps} {incr step} {
  set y [expr {$pin_y + ($band_middle - $pin_y) * $step / double($steps)}]
  set net [add_buffer htree_trunk_$step $net $trunk_x $y 0]
}
set net [add_buffer htree_trunk_$steps $net $centre_x $arm_y 0]
set centre_net $net

# Run the arms west and east to the x of the clock pins
# The east half mirrors the west and the south taps the north ones, so the
# four taps see the same cells and the same wire.
set tap_nets {}
foreach side {west east} {
  set east [expr {$side eq "east"}]
  set side_taps {}
  foreach iterm $taps {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {$y / double($dbu) < $band_middle} {
      set edge [expr {[$box yMax] / double($dbu)}]
    } else {
      set edge [expr {[$box yMin] / double($dbu)}]
    }
    if {($x / double($dbu) > $centre_x) == $east} {
      lappend side_taps [list $edge [expr {$x / double($dbu)}] $iterm]
    }
  }
  if {[llength $side_taps] != 2} {
    utl::error FLW 954 "htree: [llength $side_taps] partition clock pins on the $side side"
  }
  set pin_x [expr {([lindex $side_taps 0 1] + [lindex $side_taps 1 1]) / 2.0}]
  set arm [expr {abs($pin_x - $centre_x)}]
  set steps [expr {int(ceil($arm / $::env(HTREE_SEGMENT)))}]
  set net $centre_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$centre_x + ($pin_x - $centre_x) * $step / double($steps)}]
    set net [add_buffer htree_${side}_arm_$step $net $x $arm_y $east]
  }
  set corner_net $net

  # Place one tap a partition in the first row of the band beside its pin edge
  foreach entry [lsort -real -index 0 $side_taps] end {south north} {
    lassign $entry edge_y pin_x iterm
    set y ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $pin_x * $dbu || [$box xMax] < $pin_x * $dbu} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {($end eq "south" && $middle > $edge_y && ($y eq "" || $middle < $y))
          || ($end eq "north" && $middle < $edge_y && ($y eq "" || $middle > $y))} {
        set y $middle
      }
    }
    if {$y eq ""} {
      utl::error FLW 959 "htree: no row in the band beside [[$iterm getInst] getName]"
    }
    set tap_net [add_buffer htree_${side}_${end}_tap $corner_net $pin_x $y $east]
    $iterm connect $tap_net
    lappend tap_nets $tap_net
    puts [format "htree: %s tap at %.2f, %.2f um for %s" $side $pin_x $y [[$iterm getInst] getName]]
  }
}

# Hang the top's own sinks on a branch from the centre
# Its buffer is the root of the top's tree. The chain that delays it to the
# partitions' insertion is added once the tree is built and measured.
set branch_net [add_buffer htree_branch $centre_net $centre_x [expr {$arm_y + $row_height}] 0]
foreach iterm $sinks {
  $iterm connect $branch_net
}

# Keep the tree as built
# The repairs would otherwise size its buffers apart, and the tree builder
# would buffer its nets again.
set htree_nets [list $root_net]
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    lappend htree_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $htree_nets {
  if {$net ne $branch_net} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Route the tree's nets at double spacing, above the leaves
# The widths stay as they are, because the estimates of a later session
# would not see a wider wire. The trunk's nets keep the normal spacing,
# because the south channel's own clock and port nets crowd M7 there, and at
# double spacing the router led a trunk net round on M5 for 12 to 30 um.
set widths {}
set spacings {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}]
  if {[$layer getRoutingLevel] >= [[[$db getTech] findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]} {
    lappend spacings [$layer getName] [expr {2 * [$layer getSpacing] / double($dbu)}]
  }
}
create_ndr -name htree -width $widths -spacing $spacings
foreach net $htree_nets {
  if {$net ne $branch_net && ![string match htree_trunk_* [$net getName]]} {
    assign_ndr -ndr htree -net [$net getName]
  }
}
set top_layer [[[$db getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer

# Find the nets behind clock gates on the branch
set built [list [$branch_net getName]]
set pending [list $branch_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set gated_net [$output getNet]
      if {[$output isOutputSignal] && $gated_net ne "NULL" && [sta::is_clock [get_pins [$output getName]]]} {
        lappend built [$gated_net getName]
        lappend pending $gated_net
      }
    }
  }
}

# Build the trees behind the clock gates first
# The tree builder balances a net against the trees that stand behind its
# sinks, but not against a net that it builds in the same call.
set gated [lrange $built 1 end]
set tree_args [list -sink_clustering_enable -repair_clock_nets -max_skew $::env(CLOCK_MAX_SKEW)]
if {[info exists ::env(CTS_BUF_LIST)]} {
  lappend tree_args -buf_list $::env(CTS_BUF_LIST)
}
if {[llength $gated]} {
  clock_tree_synthesis {*}$tree_args -clk_nets [lreverse $gated]
}

# Leave the branch and reg_clk to the flow's tree step
set reg_clk [$block findBTerm reg_clk]
if {$reg_clk eq "NULL" || [$reg_clk getNet] eq "NULL"} {
  utl::error FLW 958 "htree: no reg_clk port"
}
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets [list [$branch_net getName] [[$reg_clk getNet] getName]]]]
puts "htree: [llength $htree_nets] nets in the H, [llength $gated] gated nets built, the branch and reg_clk left to the tree step"

# Report the taps at each corner from placement parasitics
# The taps must match within HTREE_TAP_SPREAD ps. This estimate holds the
# structure to it, and routed parasitics give the figure that counts.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach iterm $taps {
    set arrival [clock_arrival [get_pins [$iterm getName]] $corner]
    lappend arrivals $arrival
    puts [format "htree: %-5s %-10s clk at %.1f ps" $corner [[$iterm getInst] getName] $arrival]
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts [format "htree: %-5s taps from %.1f to %.1f ps, spread %.2f ps" $corner \
    [lindex $arrivals 0] [lindex $arrivals end] $spread]
  if {$spread > $::env(HTREE_TAP_SPREAD)} {
    utl::error FLW 957 "htree: the taps spread over [format %.1f $spread] ps at $corner"
  }
}
