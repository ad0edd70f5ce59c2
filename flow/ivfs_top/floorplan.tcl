# Top floorplan: partitions and band macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]

set group_width $::env(GROUP_WIDTH)
set group_height $::env(GROUP_HEIGHT)
set east_x $::env(EAST_X)
set strip $::env(PORT_STRIP)
set band_low [expr {$strip + $group_height}]
set band_high [expr {$die_height - $strip - $group_height}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
puts "floorplan: die $die_width x $die_height um, band $band_low to $band_high um"
puts "floorplan: channel [format %.3f [expr {$east_x - $group_width}]] um"

# Snap macros to sites in x, and to rows and M4 tracks in y, so that their
# left-edge M4 pins sit on tracks
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set y_grid $row_height
while {abs(round($y_grid / $m4_pitch) * $m4_pitch - $y_grid) > 1e-6} {
  set y_grid [expr {$y_grid + $row_height}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %9.3f %9.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

# Find the macros by master, ordered by their index in the hierarchy
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {ivfs_group fakeram_256x128 fakeram7_2048x39 fakeram7_64x256}} {
    continue
  }
  if {![regexp {(?:group|bank)\D*?(\d+)} [$inst getName] -> index]} {
    utl::error FLW 911 "floorplan: no index in [$inst getName]"
  }
  dict lappend found $master [list $index $inst]
}
foreach {master count} {ivfs_group 4 fakeram_256x128 8 fakeram7_2048x39 2 fakeram7_64x256 2} {
  if {![dict exists $found $master] || [llength [dict get $found $master]] != $count} {
    utl::error FLW 912 "floorplan: expected $count instances of $master"
  }
  set $master [lmap entry [lsort -integer -index 0 [dict get $found $master]] {lindex $entry 1}]
}

# Partitions: north row R0 with pins facing south, south row MX with pins facing north,
# each row one port strip away from its edge of the die
set north_y [expr {$die_height - $strip - $group_height}]
place_block [lindex $ivfs_group 0] 0 $north_y R0
place_block [lindex $ivfs_group 1] $east_x $north_y R0
place_block [lindex $ivfs_group 2] $east_x $strip MX
place_block [lindex $ivfs_group 3] 0 $strip MX

# Mask table at the west end: two rows of four, in pairs whose pins face a
# shared channel, one buffer column from the west edge. Back-to-back columns and the two
# rows stand MASK_GAP and one row grid apart, because abutting macros left M4
# spacing violations along their shared edges that no route could clear.
set mask_master [[lindex $fakeram_256x128 0] getMaster]
set mask_width [expr {[$mask_master getWidth] / double($dbu)}]
set mask_height [expr {[$mask_master getHeight] / double($dbu)}]
set mask_channel $::env(MASK_CHANNEL)
set mask_y [snap [expr {$band_middle - $mask_height}] $y_grid]
set column_x {}
set x $::env(DMA_WEST_COLUMN)
foreach gap [list 0.0 $mask_channel $::env(MASK_GAP) $mask_channel] {
  set x [expr {ceil(($x + $gap) / $site_width - 1e-6) * $site_width}]
  lappend column_x $x
  set x [expr {$x + $mask_width}]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set row [expr {$bank / 4}]
  set column [expr {$bank % 4}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  place_block [lindex $fakeram_256x128 $bank] [lindex $column_x $column] \
    [expr {$mask_y + $row * ($mask_height + $y_grid)}] $orient
}
set mask_east $x

# Directory at the east end, pins facing west towards the read issue logic
set directory_master [[lindex $fakeram7_2048x39 0] getMaster]
set directory_width [expr {[$directory_master getWidth] / double($dbu)}]
set directory_height [expr {[$directory_master getHeight] / double($dbu)}]
if {$directory_height > $band_high - $band_low} {
  utl::error FLW 913 "floorplan: the directory macros do not fit the band"
}
set directory_y [snap [expr {$band_middle - $directory_height / 2.0}] $y_grid]
set outer_x [expr {floor(($die_width - $::env(DMA_EAST_COLUMN) - $directory_width) / $site_width) * $site_width}]
set inner_x [snap [expr {$outer_x - $::env(DIRECTORY_CHANNEL) - $directory_width}] $site_width]
place_block [lindex $fakeram7_2048x39 1] $outer_x $directory_y R0
place_block [lindex $fakeram7_2048x39 0] $inner_x $directory_y R0

# Stream buffer at the centre, pins facing each other across the broadcast
# channel, which is also the centre of the clock H
set stream_master [[lindex $fakeram7_64x256 0] getMaster]
set stream_width [expr {[$stream_master getWidth] / double($dbu)}]
set stream_height [expr {[$stream_master getHeight] / double($dbu)}]
set stream_y [snap [expr {$band_middle - $stream_height / 2.0}] $y_grid]
set half_channel [expr {$::env(STREAM_CHANNEL) / 2.0}]
place_block [lindex $fakeram7_64x256 0] \
  [snap [expr {$centre_x - $half_channel - $stream_width}] $site_width] $stream_y MY
place_block [lindex $fakeram7_64x256 1] [snap [expr {$centre_x + $half_channel}] $site_width] $stream_y R0

# Keep cells off the slivers of rows between the end macros and the partitions
# They are a few rows tall, too short for the grid's M5 straps, so cells there
# would draw their current along the rails from tens of microns away. The
# blockages are soft because the slivers keep their taps.
set directory_top [expr {$directory_y + $directory_height}]
set mask_top [expr {$mask_y + 2 * $mask_height + $y_grid}]
foreach {low_x high_x low_y high_y} [list \
  0 $mask_east $band_low $mask_y \
  0 $mask_east $mask_top $band_high \
  $inner_x $die_width $band_low $directory_y \
  $inner_x $die_width $directory_top $band_high] {
  set blockage [odb::dbBlockage_create $block [expr {round($low_x * $dbu)}] \
    [expr {round($low_y * $dbu)}] [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]]
  $blockage setSoft
}

# Keep a column along the H trunk free of cells in the south channel
# The trunk runs up the middle of the channel, which the south ports' paths
# and their repair cells crowd. With cells under it, one trunk net was led
# around on M5 and M3 and made every register 12 ps late. The rows of the
# trunk's buffers stay open, and the buffers' rows follow the H-tree step.
set column_half [expr {$::env(HTREE_COLUMN) / 2.0}]
set pin_y [expr {2 * $row_height}]
set steps [expr {int(ceil(($band_middle - $pin_y) / $::env(HTREE_SEGMENT)))}]
set open_rows {}
for {set step 0} {$step <= $steps} {incr step} {
  set y [expr {$pin_y + ($band_middle - $pin_y) * $step / double($steps)}]
  set row_low [expr {floor($y / $row_height) * $row_height}]
  if {$row_low > $strip && $row_low < $band_low} {
    lappend open_rows $row_low
  }
}
set low_y $strip
foreach row_low [concat [lsort -real $open_rows] $band_low] {
  if {$row_low > $low_y} {
    odb::dbBlockage_create $block \
      [expr {round(($centre_x - $column_half) * $dbu)}] [expr {round($low_y * $dbu)}] \
      [expr {round(($centre_x + $column_half) * $dbu)}] [expr {round($row_low * $dbu)}]
  }
  set low_y [expr {$row_low + $row_height}]
}
puts [format "floorplan: column %.2f to %.2f um kept free of cells from %.2f to %.2f um, open rows at %s um" \
  [expr {$centre_x - $column_half}] [expr {$centre_x + $column_half}] $strip $band_low \
  [join [lmap row_low $open_rows {format %.2f $row_low}] ", "]]

# Keep each DMA stage near its edge
# The stages share no logic with the engine, so nothing else pulls them into
# place. Each stands just inside the end macros of its side, as near its pins
# as the macros allow, because the hops from the pins have only what the port
# budgets leave, while the hop between the stages has a whole cycle. Stages in
# columns beyond the end macros stretched the top's clock tree and broke
# timing. Each stage gets a region that steers global placement only.
set dma_width $::env(DMA_REGION_WIDTH)
set dma_height $::env(DMA_REGION_HEIGHT)
set west_stage_x [expr {$mask_east + $::env(MACRO_ROWS_HALO_X) + 2.0 + $dma_width / 2.0}]
set east_stage_x [expr {$inner_x - $::env(MACRO_ROWS_HALO_X) - 2.0 - $dma_width / 2.0}]
foreach stage {west east} x [list $west_stage_x $east_stage_x] width [list $dma_width $dma_width] {
  set region [odb::dbRegion_create $block "dma_$stage"]
  odb::dbBox_create $region \
    [expr {round(($x - $width / 2.0) * $dbu)}] \
    [expr {round(($band_middle - $dma_height / 2.0) * $dbu)}] \
    [expr {round(($x + $width / 2.0) * $dbu)}] \
    [expr {round(($band_middle + $dma_height / 2.0) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "dma_$stage"]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_dma_$stage\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 915 "floorplan: no cells of the DMA stage u_dma_$stage"
  }
  puts [format "floorplan: %d cells of u_dma_%s kept within %.1f um of x = %.2f um" \
    $members $stage [expr {$width / 2.0}] $x]
}

# Check that the zones facing the partitions' pins hold no macro
set half_zone [expr {$::env(ZONE_WIDTH) / 2.0}]
foreach group_x [list 0 $east_x] {
  set zone_low [expr {$group_x + $group_width / 2.0 - $half_zone}]
  set zone_high [expr {$group_x + $group_width / 2.0 + $half_zone}]
  foreach inst [concat $fakeram_256x128 $fakeram7_2048x39 $fakeram7_64x256] {
    set box [$inst getBBox]
    if {[$box xMax] > $zone_low * $dbu && [$box xMin] < $zone_high * $dbu} {
      utl::error FLW 914 "floorplan: [$inst getName] lies in the zone $zone_low to $zone_high um"
    }
  }
  puts [format "floorplan: zone %.2f to %.2f um holds no macro" $zone_low $zone_high]
}
puts [format "floorplan: mask table ends at %.2f um" $mask_east]
