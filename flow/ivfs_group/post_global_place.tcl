# After global placement

# Drop the placement regions
# They only steer global placement. Left in place, they keep the clock tree's
# and the repairs' buffers out of the regions, which makes the tree deep and
# its leaves slow.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "post global place: regions dropped"

source $::env(COMMON_DIR)/scan_stitch.tcl

# Stand a cell in the row nearest to a pin, at the pin's x
# Detailed placement then takes it to the nearest free site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_at_pin {block site_width inst term} {
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box xMin] [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance row_x row_y orient
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# Keep the port buffers at their pins
# Setup repair after placement moved or replaced the buffers of the fill_addr
# pins, which left up to 16 fF of wire on those pin nets, and the timing model
# then read them up to 10 ps apart from flat timing. Global placement also
# left input buffers up to 46 um and scan output buffers up to 119 um from
# their pins, and the models read code_data[176] and the top's scan_out[16]
# over 5 ps apart from flat timing (run S25). Each port's buffer is therefore
# stood at its pin and kept from the repairs.
set kept_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    place_at_pin $block $site_width $inst $term
    $inst setDoNotTouch 1
    incr kept_buffers
  }
}
puts "post global place: $kept_buffers port buffers stood at their pins and kept from the repairs"

# Buffer each scan input at its pin
# The ports were buffered before the chains were stitched, so these pins had
# no buffer, and a pin net with up to 21 fF of wire made the timing model's
# hold arc 12 ps optimistic. The buffer is kept from the repairs, which put
# their hold buffers behind it.
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set scan_buffers 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getIoType] ne "INPUT" || ![string match "$::env(SCAN_IN_PORT)\\\[*" $name]} {
    continue
  }
  set net [$term getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$scan_buffers]
  set output [odb::dbNet_create $block scan_input_net_$scan_buffers]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  # Stand the buffer at its pin
  place_at_pin $block $site_width $buffer $term
  $buffer setDoNotTouch 1
  incr scan_buffers
}
global_connect
puts "post global place: $scan_buffers scan inputs buffered at their pins"
