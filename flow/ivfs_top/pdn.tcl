# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and band straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.675
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Mesh: M8 across the block, M9 across it under the bump grid
# The bumps stand at BUMP_PITCH in x and y, VDD and VSS alternating as on a
# chessboard, so every bump column carries both rails. The M9 pairs repeat
# at a fraction of that pitch from the first column's centre, so that each
# pad covers the same M9 straps of both rails (see bumps.tcl).
add_pdn_stripe -grid top -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $::env(M8_STRAP_PITCH) -offset $::env(M8_STRAP_OFFSET)

# Port strips: each strip's rails reach the mesh through M5 straps, which can
# only stack onto an M8 strap inside the strip. A net whose regular straps miss
# a strip gets one narrow strap there, in the widest gap that the others leave.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strap_width $::env(M8_STRAP_WIDTH)
set strap_pitch $::env(M8_STRAP_PITCH)
set centres [dict create VDD $::env(M8_STRAP_OFFSET) \
  VSS [expr {$::env(M8_STRAP_OFFSET) + $strap_width + $::env(M8_STRAP_SPACING)}]]
set strip $::env(PORT_STRIP)
set overlap_min 0.5
set clearance 0.3
set extra_width 0.6
foreach {strip_low strip_high} [list 0.0 $strip [expr {$die_height - $strip}] $die_height] {
  set taken [list [list $strip_low $strip_low] [list $strip_high $strip_high]]
  set missing {}
  foreach net {VDD VSS} {
    set best 0.0
    for {set centre [dict get $centres $net]} {$centre < $die_height} {set centre [expr {$centre + $strap_pitch}]} {
      set low [expr {max(0.0, $centre - $strap_width / 2.0)}]
      set high [expr {min($die_height, $centre + $strap_width / 2.0)}]
      set overlap [expr {min($high, $strip_high) - max($low, $strip_low)}]
      if {$overlap > 0} {
        lappend taken [list $low $high]
      }
      set best [expr {max($best, $overlap)}]
    }
    if {$best < $overlap_min} {
      lappend missing $net
    }
  }
  foreach net $missing {
    set taken [lsort -real -index 0 $taken]
    set gap_low 0.0
    set gap_size -1.0
    for {set index 0} {$index + 1 < [llength $taken]} {incr index} {
      set low [lindex $taken $index 1]
      set high [lindex $taken [expr {$index + 1}] 0]
      if {$high - $low > $gap_size} {
        set gap_low $low
        set gap_size [expr {$high - $low}]
      }
    }
    if {$gap_size < $extra_width + 2 * $clearance} {
      utl::error FLW 951 "pdn: no room for a $net strap in the strip from $strip_low to $strip_high um"
    }
    set centre [expr {$gap_low + $gap_size / 2.0}]
    add_pdn_stripe -grid top -layer M8 -width $extra_width -pitch $die_height \
      -offset $centre -number_of_straps 1 -nets $net
    lappend taken [list [expr {$centre - $extra_width / 2.0}] [expr {$centre + $extra_width / 2.0}]]
    puts [format "pdn: %s strap of %.2f um at y %.3f in the strip from %.2f to %.2f um" \
      $net $extra_width $centre $strip_low $strip_high]
  }
}

set columns [expr {int(($die_width - $::env(BUMP_SIZE)) / $::env(BUMP_PITCH)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $::env(BUMP_PITCH)) / 2.0}]
set repeats [expr {$::env(BUMP_PITCH) / $::env(M9_STRAP_PITCH)}]
if {abs($repeats - round($repeats)) > 1e-6} {
  utl::error FLW 933 "pdn: the M9 pitch $::env(M9_STRAP_PITCH) um does not divide the bump pitch"
}
set m9_offset [expr {fmod($first_column + $::env(M9_STRAP_OFFSET), $::env(M9_STRAP_PITCH))}]
add_pdn_stripe -grid top -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset $m9_offset

# ASAP7's default via arrays break the cut spacing rules above M5, so the
# stacks get explicit cut pitches. The stacks from the band's M5 straps are
# held to four cuts in y, so that they leave most M6 tracks under each M8
# strap to the band's signals.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Band memories: M5 straps over their M4 pins, stacked to the mesh
define_pdn_grid -macro -name memories -cells {fakeram_256x128 fakeram7_2048x39 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.675
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.08 -max_rows 4

# Partitions: stacks from the mesh down to their M5 supply pins. The M6
# patch of a stack may be at most 0.64 um tall (M6.W.2): seven rows of cuts
# at 0.08 um make it 0.53 um, where a stack as tall as the 1.6 um strap broke
# the rule at every crossing (run S8).
define_pdn_grid -macro -name partitions -cells ivfs_group -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
