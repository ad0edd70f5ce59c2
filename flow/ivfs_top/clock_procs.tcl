# Clock tree procedures

# Return the rising clock's arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 960 "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the clock pins of a clock's own registers, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the mean arrival over pins at one corner
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the partitions' internal insertion at a corner from their view
# The view gives the shortest and the longest way to a register, by the slew
# at the clock pin, and the insertion is taken midway between them. Views
# written before the partition had a tree give none, and GROUP_INSERTION or
# GROUP_INSERTION_FAST stands in.
proc group_insertion {corner slew} {
  set key "[string toupper $corner]_LIB_FILES"
  foreach lib $::env($key) {
    if {![string match *ivfs_group_*.lib [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set ends {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
      if {![regexp $pattern $text -> template values]} {
        utl::error FLW 961 "no ${side}_clock_tree_path in $lib"
      }
      set values [split $values ","]
      set index {}
      if {$template ne "scalar"} {
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
        if {![regexp $pattern $text -> index]} {
          utl::error FLW 963 "no index for $template in $lib"
        }
        set index [split $index ","]
      }
      lappend ends [table_value $index $values $slew]
    }
    if {[lindex $ends 1] > 0} {
      return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
    }
  }
  set name [dict get {slow GROUP_INSERTION fast GROUP_INSERTION_FAST} $corner]
  utl::warn FLW 962 "the partition views give no insertion at $corner; $name stands in"
  return $::env($name)
}

# Return a one-dimensional table's value at a point, between its neighbours
proc table_value {index values point} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $point} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / double($x1 - $x0)}]
}

# Place a buffer centred on a point, on a row and the site grid
# An east buffer is flipped, so that its pins mirror those of its west twin.
# A buffer that would overlap a tap or another fixed cell moves by whole sites
# to the nearest free place, since a few sites change no delay that matters.
# With rows above 1, a row that has no such place passes the search to the
# row above it.
proc place_buffer {inst x y east {rows 1}} {
  global block dbu site_width row_height buffer_width
  set width [expr {round($buffer_width * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set left [expr {round(round(($x - $buffer_width / 2.0) / $site_width) * $site_width * $dbu)}]
  if {$east} {
    set left [expr {round(round(($x + $buffer_width / 2.0) / $site_width) * $site_width * $dbu) - $width}]
  }
  set shifts {0}
  for {set step 1} {$step <= 2 * $width / $site} {incr step} {
    lappend shifts $step [expr {-$step}]
  }
  set clear 0
  for {set row 0} {$row < $rows && !$clear} {incr row} {
    set row_y [expr {round((floor($y / $row_height) + $row) * $row_height * $dbu)}]
    set fixed {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[$other isFixed] && [$box yMin] <= $row_y && [$box yMax] > $row_y} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
    foreach shift $shifts {
      set start [expr {$left + $shift * $site}]
      set clear 1
      foreach span $fixed {
        if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
  }
  if {!$clear} {
    utl::error FLW 956 "htree: no free place for a buffer at $x, $y um"
  }
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $start && [$box xMax] >= $start + $width} {
      set orient [$row getOrient]
      break
    }
  }
  if {$orient eq ""} {
    utl::error FLW 955 "htree: no row under a buffer at $x, $y um"
  }
  if {$east} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
}

# Create a buffer between a driving net and a new net
proc add_buffer {name input_net x y east {rows 1}} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_buffer $inst $x $y $east $rows
  return $output_net
}

# Return an instance's one signal input or output, or "" unless it has exactly one
proc signal_term {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}
