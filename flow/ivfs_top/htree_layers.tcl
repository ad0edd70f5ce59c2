# H-tree layer check

# Stop the stage when a net of the H has wire below M6 beyond its pin stubs.
# The H is routed on M6 and M7, and one trunk net led around the crowded south
# channel on M5 and M3 made every register 12 ps late. The source is either
# guides, after global route, or wires, after detailed route. The part of a
# shape below M6 that lies within HTREE_STUB_REACH of one of the net's pins
# counts as a stub, which covers the via stack down to a cell pin and the
# partition's M5 clock pin. A net may carry up to HTREE_STRAY_MAX of such wire in all, since
# the router leaves the odd short jog to M5 near a pin, which costs no delay
# that matters.
proc check_htree_layers {source} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(HTREE_STUB_REACH) * $dbu)}]
  set lowest [[$tech findLayer M6] getRoutingLevel]

  # Find the nets of the H: the clock port's net and the nets that the
  # trunk, arm and tap buffers drive
  set nets {}
  set port [$block findBTerm clk]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    lappend nets [$port getNet]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^htree_(trunk_\d+|(west|east)_arm_\d+|(west|east)_(north|south)_tap)$} $name]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 965 "htree layers: $name drives no net"
      }
      lappend nets [$output getNet]
    }
  }
  if {[llength $nets] < 8} {
    utl::error FLW 966 "htree layers: found [llength $nets] nets of the H, so the H-tree is missing"
  }

  set failed {}
  foreach net $nets {
    # Collect the pins' boxes
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Collect the shapes below M6 with their layer
    set shapes {}
    if {$source eq "guides"} {
      set guides [$net getGuides]
      if {![llength $guides]} {
        utl::error FLW 967 "htree layers: [$net getName] has no global route"
      }
      foreach guide $guides {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] < $lowest} {
          set box [$guide getBox]
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    } elseif {$source eq "wires"} {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        utl::error FLW 968 "htree layers: [$net getName] is not routed"
      }
      set walker [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] < $lowest} {
          lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    } else {
      utl::error FLW 969 "htree layers: unknown source $source"
    }

    # Measure the part of each shape that lies beyond every pin's reach
    # A shape that starts at a pin counts from the end of that pin's reach, so
    # a long low wire that leaves a pin is not taken for a stub.
    set stray {}
    foreach entry $shapes {
      lassign $entry layer x0 y0 x1 y1
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set low [expr {$along_x ? $x0 : $y0}]
      set high [expr {$along_x ? $x1 : $y1}]
      set covered {}
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set ex0 [expr {$px0 - $reach}]
        set ey0 [expr {$py0 - $reach}]
        set ex1 [expr {$px1 + $reach}]
        set ey1 [expr {$py1 + $reach}]
        if {$x1 < $ex0 || $x0 > $ex1 || $y1 < $ey0 || $y0 > $ey1} {
          continue
        }
        lappend covered [expr {$along_x ? [list [expr {max($low, $ex0)}] [expr {min($high, $ex1)}]] \
          : [list [expr {max($low, $ey0)}] [expr {min($high, $ey1)}]]}]
      }
      set beyond [expr {$high - $low}]
      set reached $low
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span start end
        set start [expr {max($start, $reached)}]
        if {$end > $start} {
          set beyond [expr {$beyond - ($end - $start)}]
          set reached $end
        }
      }
      if {$beyond > 0} {
        set length [expr {$beyond / double($dbu)}]
        if {![dict exists $stray $layer]} {
          dict set stray $layer 0.0
        }
        dict set stray $layer [expr {[dict get $stray $layer] + $length}]
      }
    }
    if {[dict size $stray]} {
      set text [join [lmap {layer length} $stray {format "%.1f um on %s" $length $layer}] ", "]
      set total [tcl::mathop::+ {*}[dict values $stray]]
      if {$total > $::env(HTREE_STRAY_MAX)} {
        puts "htree layers: [$net getName] has $text beyond its pin stubs"
        lappend failed [$net getName]
      } else {
        puts "htree layers: [$net getName] has $text beyond its pin stubs, within the allowance"
      }
    }
  }

  puts "htree layers: [llength $nets] nets of the H checked on their $source, [llength $failed] over the allowance below M6 beyond the pin stubs"
  if {[llength $failed]} {
    utl::error FLW 970 "htree layers: [join $failed {, }] run below M6 beyond their pin stubs"
  }
}
