# Port buffers at their pins

# Buffer every port, then stand each buffer on the free site nearest to its
# pin: in the strips along the north and south edges, and in the columns that
# the band keeps free at its west and east ends. The buffers are fixed and kept
# from the repairs, so that each pin net stays a few microns long and the
# block's timing views see the pin's load where the pin is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set strip [expr {round($::env(PORT_STRIP) * $dbu)}]
set west_column [expr {round($::env(DMA_WEST_COLUMN) * $dbu)}]
set east_column [expr {round($::env(DMA_EAST_COLUMN) * $dbu)}]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]

buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Give the scan inputs of the top's own chains a buffer too
# Nothing reads them before the chains are stitched, so buffer_ports passes
# them by. The stitch starts each chain from the buffer's output.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set scan_buffers 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getIoType] ne "INPUT" || ![regexp {^scan\w*_in\[} $name]} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  if {[llength [$net getITerms]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$scan_buffers]
  set output [odb::dbNet_create $block scan_input_net_$scan_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr scan_buffers
}
global_connect
puts "port buffers: $scan_buffers scan inputs buffered for the chains"

# Find each port's buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    if {[llength $iterms] > 1} {
      utl::error FLW 961 "port buffers: $name reaches [llength $iterms] pins, not one buffer"
    }
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    utl::error FLW 962 "port buffers: $name reaches [[$inst getMaster] getName], not a buffer"
  }
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $die_height} {
    set edge north
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $die_width} {
    set edge east
  } else {
    utl::error FLW 963 "port buffers: $name is not on the die's edge"
  }
  lappend buffers [list $pin_x $pin_y $inst $name $edge]
}

# Collect the rows of the strips and columns, and what already stands on them
set rows [dict create north {} south {} west {} east {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box yMin]
  if {$low < $strip} {
    dict lappend rows south [list $low [$box xMin] [$box xMax] [$row getOrient]]
  } elseif {[$box yMax] > $die_height - $strip} {
    dict lappend rows north [list $low [$box xMin] [$box xMax] [$row getOrient]]
  }
  if {[$box xMin] < $west_column} {
    dict lappend rows west [list $low [$box xMin] [expr {min([$box xMax], $west_column)}] [$row getOrient]]
  }
  if {[$box xMax] > $die_width - $east_column} {
    dict lappend rows east [list $low [expr {max([$box xMin], $die_width - $east_column)}] [$box xMax] [$row getOrient]]
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep the site of the clock trunk's first buffer free beside the clk pin
set clock_term [$block findBTerm clk]
if {$clock_term ne "NULL"} {
  set box [$clock_term getBBox]
  set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set keep [expr {round(4.0 * $dbu)}]
  foreach entry [dict get $rows south] {
    dict lappend taken [lindex $entry 0] [list [expr {$clock_x - $keep}] [expr {$clock_x + $keep}]]
  }
}

# Return the free start nearest to x in a row piece, or "" if none
proc nearest_start {row_low row_high spans x width site} {
  set best ""
  set starts [list [expr {$row_low + (($x - $row_low) / $site) * $site}]]
  foreach span $spans {
    lappend starts [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  foreach start $starts {
    set start [expr {$row_low + (($start - $row_low + $site - 1) / $site) * $site}]
    if {$start < $row_low || $start + $width > $row_high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($start - $x) < abs($best - $x))} {
      set best $start
    }
  }
  return $best
}

# Stand a buffer on the free site nearest to a point beside an edge, fixed and
# kept from the repairs, and return its distance from the point
proc place_at_edge {inst x y edge} {
  upvar rows rows taken taken reach reach site site
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row [dict get $rows $edge] {
    lassign $row row_y row_low row_high orient
    set centre_y [expr {$row_y + $height / 2}]
    if {abs($centre_y - $y) > $reach} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set start [nearest_start $row_low $row_high $spans [expr {$x - $width / 2}] $width $site]
    if {$start eq ""} {
      continue
    }
    set cost [expr {abs($start + $width / 2 - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $start $row_y $orient]
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    utl::error FLW 964 "port buffers: no free site within $::env(PORT_BUFFER_REACH) um of [$inst getName]"
  }
  lassign $best cost start row_y orient
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  dict lappend taken $row_y [list $start [expr {$start + $width}]]
  return $cost
}

# Place the buffers in order along each edge
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set placed 0
set longest 0
set edges {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $buffers]] {
  lassign $entry pin_x pin_y inst name edge
  set longest [expr {max($longest, [place_at_edge $inst $pin_x $pin_y $edge])}]
  dict set edges $name $edge
  incr placed
}
puts [format "port buffers: %d buffers at their pins, the farthest %.2f um away" $placed \
  [expr {$longest / double($dbu)}]]

# Split each shift enable into a tree and a feed
# The port buffer drives two buffers beside it, on a net kept from repair. The
# tree buffer takes the scan flops' and clock gates' SE pins and the
# partitions' enable pins, and repair builds its net into a buffer tree. The
# feed buffer takes every other load, which is the port isolation and the
# gates behind it, so that these see the enable straight from the port and
# not from a leaf of that tree.
set enable_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach enable {scan_en scan_dma_en} {
  set port_net [[$block findBTerm $enable] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set enable_net [[$port_buffer findITerm Y] getNet]
  set tree_loads {}
  set feed_loads {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SE" || [[[$iterm getInst] getMaster] isBlock]} {
      lappend tree_loads $iterm
    } else {
      lappend feed_loads $iterm
    }
  }
  if {![llength $feed_loads]} {
    utl::error FLW 965 "port buffers: $enable reaches no load besides SE pins and partitions"
  }

  lassign [$port_buffer getLocation] x y
  set x [expr {$x + [[$port_buffer getMaster] getWidth] / 2}]
  foreach part {tree feed} {
    set inst [odb::dbInst_create $block $enable_master ${enable}_${part}_buffer]
    set net [odb::dbNet_create $block ${enable}_${part}]
    [$inst findITerm A] connect $enable_net
    [$inst findITerm Y] connect $net
    foreach iterm [set ${part}_loads] {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_edge $inst $x $y [dict get $edges $enable]
  }
  set_dont_touch [get_nets [$enable_net getName]]
  puts "port buffers: $enable splits into [llength $tree_loads] tree loads and [llength $feed_loads] fed ones:\
    [lmap iterm $feed_loads {$iterm getName}]"
}
global_connect
