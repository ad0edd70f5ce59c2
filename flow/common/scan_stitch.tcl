# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Move a pin to another net, lifting a dont_touch mark for the move, since
# the port buffers that stand at the pins carry one
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Return the net that a chain starts from at a scan input port: the port's
# own net, or the output of the buffer that stands at the pin
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 931 "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set keep_off_end [expr {[info exists ::env(SCAN_KEEP_OFF_END)] ? $::env(SCAN_KEEP_OFF_END) : {}}]
set by_leaf [expr {[info exists ::scan_by_leaf] && $::scan_by_leaf}]

# Count every scan flop, so that none is missed by the clocks below
set all_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_scan_flops
  }
}
set stitched 0

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Collect the instance patterns of the chain sets with ports of their own
set set_patterns {}
foreach spec $::env(SCAN_CHAINS) {
  if {[regexp {^[^:]+:\d+(?:-\d+)?:(\w+)$} $spec -> set_name]} {
    lappend set_patterns {*}$::env(SCAN_FLOPS_$set_name)
  }
}

# Read each clock's chains as CLOCK:FIRST-LAST, the bits of the scan ports, or
# as CLOCK:FIRST-LAST:SET for a set's own ports and flops
foreach spec $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):(\d+)(?:-(\d+))?(?::(\w+))?$} $spec -> clock first last set_name]} {
    utl::error FLW 932 "scan: cannot read chain set $spec"
  }
  if {$last eq ""} {
    set last $first
  }
  set chain_count [expr {$last - $first + 1}]
  if {$set_name eq ""} {
    set in_prefix $::env(SCAN_IN_PORT)
    set out_prefix $::env(SCAN_OUT_PORT)
  } else {
    lassign $::env(SCAN_SET_$set_name) set_enable in_prefix out_prefix
  }

  # Find the clock's scan flops of this set
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      utl::error FLW 933 "scan: no instance [get_full_name $cell]"
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$set_name eq ""} {
      set member [expr {![matches_any [$inst getName] $set_patterns]}]
    } else {
      set member [matches_any [$inst getName] $::env(SCAN_FLOPS_$set_name)]
    }
    if {$member} {
      lappend flops [concat [centre_of $inst] [list $inst]]
    }
  }

  # Once the clock tree stands, take each flop at the centre of the flops on
  # its leaf of the tree, so that a chain runs through a leaf's flops in one
  # go. A hop between two flops of one leaf shares the whole clock path and
  # needs no hold buffer, while a hop between leaves takes the derated
  # difference of their branches.
  if {$by_leaf} {
    set leaf_flops [dict create]
    foreach entry $flops {
      set leaf [[[lindex $entry 2] findITerm CLK] getNet]
      dict lappend leaf_flops $leaf $entry
    }
    set flops {}
    dict for {leaf members} $leaf_flops {
      set x 0
      set y 0
      foreach entry $members {
        incr x [lindex $entry 0]
        incr y [lindex $entry 1]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      foreach entry $members {
        lappend flops [list $x $y [lindex $entry 2]]
      }
    }
    puts "scan: $clock flops ordered by [dict size $leaf_flops] leaves of the clock tree"
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    utl::error FLW 934 "scan: $flop_count scan flops on $clock for $chain_count chains"
  }

  # Cut the flops into vertical stripes of equal count, one a chain. A chain
  # runs up and down narrow columns of its stripe in turn, an even number of
  # them, so that both of its ends lie low, near the pins. The columns are
  # narrower than a macro, so that no hop between neighbours in a column
  # crosses one.
  set column_um [expr {[info exists ::env(SCAN_COLUMN_WIDTH)] ? $::env(SCAN_COLUMN_WIDTH) : 8.0}]
  set column_width [expr {round($column_um * [$block getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 0 $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set begin [expr {$chain * $flop_count / $chain_count}]
    set end [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $flops $begin $end]
    set stripe_lx [lindex $stripe 0 0]
    set stripe_width [expr {[lindex $stripe end 0] - $stripe_lx + 1}]
    set columns [expr {2 * max(1, int(ceil($stripe_width / (2.0 * $column_width))))}]
    set column_flops [lrepeat $columns {}]
    foreach entry $stripe {
      set column [expr {min($columns - 1, ([lindex $entry 0] - $stripe_lx) * $columns / $stripe_width)}]
      lset column_flops $column [concat [lindex $column_flops $column] [list $entry]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 1 [lindex $column_flops $column]] {
        lappend order [lindex $entry 2]
      }
    }

    # Keep a flop that must not end a chain off its end
    set last_index [expr {[llength $order] - 1}]
    for {set index $last_index} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index] getName]
      set banned 0
      foreach pattern $keep_off_end {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 935 "scan: every flop of a $clock chain is barred from its end"
    }
    if {$index != $last_index} {
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]
    }

    # Connect scan_in, SI to the previous QN, and the last QN to scan_out. The
    # chain inverts, because the scan flops have only QN.
    set bit [expr {$first + $chain}]
    set previous_net [port_net $block "$in_prefix\[$bit\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous_net
      }
    }

    # The RTL drives scan_out low. A port that shares its tied net with other
    # ports or with tied cell inputs, as after buffer removal, gets a net and
    # buffer of its own, so that the chain never drives those inputs. A port
    # with a net of its own keeps its buffers, and the first of them is moved
    # from the tie to the chain.
    set out_name "$out_prefix\[$bit\]"
    set out_port [$block findBTerm $out_name]
    if {$out_port eq "NULL"} {
      utl::error FLW 931 "scan: no port $out_name"
    }

    # A chain stitched before keeps its output buffer, which takes the new end
    set old_buffer [$block findInst "${out_prefix}_buffer_$bit"]
    if {$old_buffer ne "NULL"} {
      lassign $::env(SCAN_BUFFER) buffer_master buffer_in buffer_out
      reconnect [$old_buffer findITerm $buffer_in] $previous_net
      puts "scan: chain $out_prefix\[$bit\] ($clock) holds [llength $order] flops"
      incr stitched [llength $order]
      continue
    }
    set out_net [$out_port getNet]
    set tie NULL
    set buffer NULL
    if {$out_net ne "NULL" && ([llength [$out_net getBTerms]] > 1 || [llength [$out_net getITerms]] > 1)} {
      set driver [driver_of $out_net]
      if {$driver ne "NULL"} {
        if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          utl::error FLW 936 "scan: $out_name shares a net that is not tied"
        }
        set tie [$driver getInst]
      }
      if {[$out_net getName] eq $out_name} {
        $out_net rename "${out_prefix}_tied"
      }
      $out_port disconnect
      set out_net NULL
    }
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block $out_name]
      $out_port connect $out_net
    }

    set net $out_net
    while {[set driver [driver_of $net]] ne "NULL"} {
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match SDF* $driver_master]} {
        break
      }
      if {[string match TIE* $driver_master]} {
        set tie $driver_inst
        if {$buffer eq "NULL"} {
          $driver disconnect
        }
        break
      }
      set inputs {}
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        utl::error FLW 937 "scan: $out_name is driven by $driver_master, not by a tie"
      }
      set buffer $driver_inst
      set buffer_input [lindex $inputs 0]
      set net [$buffer_input getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$buffer ne "NULL"} {
      reconnect $buffer_input $previous_net
    } else {
      lassign $::env(SCAN_BUFFER) buffer_master buffer_in buffer_out
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "${out_prefix}_buffer_$bit"]
      [$buffer findITerm $buffer_in] connect $previous_net
      [$buffer findITerm $buffer_out] connect $out_net
      lassign [centre_of [lindex $order end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    # Rename a tied net that still carries the port's name once the port has a
    # net of its own. Read from DEF, a net of that name is taken for the port's,
    # and sign-off then saw the chain's end fight a tie on scan_out[32].
    set named [$block findNet $out_name]
    if {$named ne "NULL" && $named ne [$out_port getNet]} {
      $named rename "${out_prefix}_tied_$bit"
    }

    # Drop the tie once nothing else hangs on it
    if {$tie ne "NULL"} {
      set tie_net NULL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      if {$tie_net eq "NULL"} {
        odb::dbInst_destroy $tie
      } elseif {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    puts "scan: chain $out_prefix\[$bit\] ($clock) holds [llength $order] flops"
    incr stitched [llength $order]
  }
}

# Join the supplies of the new buffers
global_connect

if {$stitched != $all_scan_flops} {
  utl::error FLW 939 "scan: $stitched of $all_scan_flops scan flops are on a chain"
}
puts "scan: $stitched scan flops on [llength $::env(SCAN_CHAINS)] clock(s)"
