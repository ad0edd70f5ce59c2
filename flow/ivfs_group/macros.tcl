# Partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Snap macros in y to rows and M4 tracks at once, so that their left-edge M4
# pins sit on tracks
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set y_grid $row_height
while {abs(round($y_grid / $m4_pitch) * $m4_pitch - $y_grid) > 1e-6} {
  set y_grid [expr {$y_grid + $row_height}]
}
puts "macros: y grid $y_grid um"

proc snap {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Find the tables and heap banks by instance name
set tables {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {lane\D*?(\d+).*table\D*?(\d+)} $name -> lane table]} {
      utl::error FLW 901 "macros: no lane and table index in $name"
    }
    lappend tables [list $lane $table $inst]
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {bank\D*?(\d+)} $name -> bank]} {
      utl::error FLW 902 "macros: no bank index in $name"
    }
    lappend banks [list $bank $inst]
  }
}
set lanes [expr {[llength $tables] / 8}]
if {$lanes < 2 || [llength $tables] != 8 * $lanes || [llength $banks] != 4} {
  utl::error FLW 903 "macros: found [llength $tables] tables and [llength $banks] heap banks"
}
puts "macros: $lanes lanes of 8 tables, [llength $banks] heap banks"

# Lane strips: two facing columns of four tables with the adder channel
# between them. Tables s and s+4 share a height, tables 0 and 4 lowest. The
# stack ends at the north edge of the core and is split in the middle by a
# channel, where each lane's adder tree closes and its scores leave for the
# centre column.
set table_master [[lindex $tables 0 2] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
set strip_width [expr {2 * $table_width + $channel}]
set table_pitch [expr {ceil($table_height / $y_grid - 1e-6) * $y_grid}]
set row_y(3) [snap [expr {$core_uy - $table_height}] $core_ly $y_grid]
set row_y(2) [expr {$row_y(3) - $table_pitch}]
set row_y(1) [snap [expr {$row_y(2) - $::env(LANE_MID_CHANNEL) - $table_height + $y_grid / 2}] $core_ly $y_grid]
set row_y(0) [expr {$row_y(1) - $table_pitch}]
set west_lanes [expr {$lanes / 2}]
puts [format "macros: tables from y %.2f to %.2f um, middle channel %.2f um, band %.2f um" \
  $row_y(0) [expr {$row_y(3) + $table_height}] [expr {$row_y(2) - $row_y(1) - $table_height}] \
  [expr {$row_y(0) - $core_ly}]]

foreach entry $tables {
  lassign $entry lane table inst
  if {$lane < $west_lanes} {
    set strip_x [expr {$core_lx + $lane * $strip_width}]
  } else {
    set strip_x [expr {$core_ux - ($lanes - $lane) * $strip_width}]
  }
  set y $row_y([expr {$table % 4}])
  if {$table < 4} {
    set x $strip_x
    set orient MY
  } else {
    set x [expr {$strip_x + $table_width + $channel}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Centre column: the heap banks sit against the backs of the inner lanes'
# tables, pins inward, banks 0 and 1 on its west side and 2 and 3 on its east
# side. Each bank is centred on one half of the stack, so that its own
# registers can gather round it above and below.
set centre_lx $core_lx
set centre_ux $core_ux
foreach entry $tables {
  set box [[lindex $entry 2] getBBox]
  if {[lindex $entry 0] < $west_lanes} {
    set centre_lx [expr {max($centre_lx, [$box xMax] / double($dbu))}]
  } else {
    set centre_ux [expr {min($centre_ux, [$box xMin] / double($dbu))}]
  }
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set half_middle(0) [expr {($row_y(2) + $row_y(3) + $table_height) / 2}]
set half_middle(1) [expr {($row_y(0) + $row_y(1) + $table_height) / 2}]
puts [format "macros: strip %.2f um, channel %.2f um, centre column %.2f um" \
  $strip_width $channel [expr {$centre_ux - $centre_lx}]]

foreach entry $banks {
  lassign $entry bank inst
  set y [snap [expr {$half_middle([expr {$bank % 2}]) - $bank_height / 2}] $core_ly $y_grid]
  if {$bank < 2} {
    set x $centre_lx
    set orient MY
  } else {
    set x [expr {$centre_ux - $bank_width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Fix them so that the macro placer leaves them alone
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Hold the units to their parts of the floorplan
source $::env(REGIONS_TCL)
