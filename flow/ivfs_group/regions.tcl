# Partition placement regions

# Each unit is held to the part of the floorplan that its data flow gives it.
# Without regions the placer spreads the heap banks, which are more than half
# of the cells, over the lane channels, and every lane's thresholds and
# survivors then cross the table columns through the few horizontal tracks of
# the middle channel and the band. The regions are inclusive, so repair and
# clock buffers can still go anywhere. The code input, lane control and drain
# are left free: they gather at the pins, which lie under the centre column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find each lane's channel and the centre column from the placed tables
set centre_lx [$core xMin]
set centre_ux [$core xMax]
set tables_ly [$core yMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {lane\D*?(\d+).*table\D*?(\d+)} [$inst getName] -> lane table]} {
    utl::error FLW 941 "regions: no lane and table index in [$inst getName]"
  }
  set box [$inst getBBox]
  if {$table < 4} {
    set inner($lane) [$box xMax]
  } else {
    set outer($lane) [$box xMin]
  }
  if {[$box xMax] <= $middle} {
    set centre_lx [expr {max($centre_lx, [$box xMax])}]
  } else {
    set centre_ux [expr {min($centre_ux, [$box xMin])}]
  }
  set tables_ly [expr {min($tables_ly, [$box yMin])}]
}

proc hold_to_region {block name boxes patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    set room [expr {$room + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / double($dbu) / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 942 "regions: nothing matches $patterns"
  }
  puts [format "regions: %s holds %d cells, %.0f um2 in %.0f um2 of boxes" $name $count $area $room]
}

# Hold each lane's trees and catch registers to its channel
foreach lane [lsort -integer [array names inner]] {
  if {![info exists outer($lane)] || $outer($lane) <= $inner($lane)} {
    utl::error FLW 943 "regions: lane $lane has no channel between its table columns"
  }
  hold_to_region $block lane$lane [list [list $inner($lane) $tables_ly $outer($lane) [$core yMax]]] \
    [list "^g_lane\\\[$lane\\\]\\.u_lane\\."]
}

# Hold the filters and heap banks to the centre column, down into the band
# The heap banks hold more than half of the cells, and the column between the
# tables alone would be filled to three quarters. The strip along the pins is
# left to the code input, whose 256 data pins lie under the column.
set centre_ly [expr {[$core yMin] + round($::env(PIN_STRIP_HEIGHT) * $dbu)}]
hold_to_region $block centre [list [list $centre_lx $centre_ly $centre_ux [$core yMax]]] \
  {{^g_bank\[} {^g_lane\[\d+\]\.u_filter\.}}

# Keep the placer out of the middle channel where it crosses the table columns
# The lane scores leave for the centre column through it, and cells placed
# there would take the few horizontal tracks that it has. The blockages are
# soft, because the rows there hold taps.
set blocked 0
foreach below [$block getInsts] {
  if {[[$below getMaster] getName] ne "fakeram_256x64"
      || ![regexp {table\D*?(\d+)} [$below getName] -> table] || $table % 4 != 1} {
    continue
  }
  set below_box [$below getBBox]
  set above_ly [$core yMax]
  foreach above [$block getInsts] {
    if {[[$above getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set above_box [$above getBBox]
    if {[$above_box xMin] == [$below_box xMin] && [$above_box yMin] > [$below_box yMax]} {
      set above_ly [expr {min($above_ly, [$above_box yMin])}]
    }
  }
  set blockage [odb::dbBlockage_create $block [$below_box xMin] [$below_box yMax] [$below_box xMax] $above_ly]
  $blockage setSoft
  incr blocked
}
puts "regions: middle channel blocked over $blocked table columns"
