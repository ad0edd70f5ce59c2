# Global route settings

# Keep M7 over the H trunk for the trunk
# In the south channel the fill port's registers, their clock tree and the
# port nets run many M7 wires along the trunk, and with the trunk's track
# taken the router led a trunk net round on M5 and M3. Over the trunk's own
# track, from the pin to the centre of the band, M7 keeps half its capacity,
# so that fewer guides of other nets share it. A wider or stronger cut moved
# the trunk's own guides off M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low_x ""
foreach inst [$block getInsts] {
  if {![regexp {^htree_trunk_\d+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$low_x eq ""} {
    lassign [list [$box xMin] [$box xMax] [$box yMax]] low_x high_x high_y
  }
  set low_x [expr {min($low_x, [$box xMin])}]
  set high_x [expr {max($high_x, [$box xMax])}]
  set high_y [expr {max($high_y, [$box yMax])}]
}
if {$low_x eq ""} {
  utl::error FLW 985 "pre global route: no buffer of the H trunk"
}
set half [expr {round($::env(HTREE_M7_HALF_WIDTH) * $dbu)}]
set centre [expr {($low_x + $high_x) / 2}]
set region [list [expr {($centre - $half) / double($dbu)}] 0 \
  [expr {($centre + $half) / double($dbu)}] [expr {$high_y / double($dbu)}]]
set_global_routing_region_adjustment $region -layer M7 -adjustment $::env(HTREE_M7_ADJUSTMENT)
puts [format "pre global route: M7 over the trunk from %.2f to %.2f um, up to %.2f um, at %.0f%% of its capacity" \
  [lindex $region 0] [lindex $region 2] [lindex $region 3] [expr {100 * (1 - $::env(HTREE_M7_ADJUSTMENT))}]]
