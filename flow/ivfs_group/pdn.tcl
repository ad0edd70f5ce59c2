# Partition power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2 under the cell rows, M5 straps over the
# whole partition. The M5 straps are the block's supply pins, where the top
# joins them from M6.
set strap_width 0.12
set strap_spacing 0.072
set strap_offset 0.3
set strap_pitch $::env(M5_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -nets {VSS VDD}

# A regular strap that falls in a macro's halo gets no rail vias, and the
# cells at that row end were then fed over up to 2.7 um of thin rail, which
# broke the IR limit beside a clock leaf buffer. Each row end beside a macro
# side therefore gets a strap pair of its own unless a regular strap of each
# net already stands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Find the regular strap centres, VSS first in each pair
set pair_step [expr {$strap_width + $strap_spacing}]
set taken {}
foreach net {VSS VDD} {
  set regular($net) {}
  set x [expr {$core_lx + $strap_offset + ($net eq "VSS" ? 0.0 : $pair_step)}]
  for {} {$x < $core_ux} {set x [expr {$x + $strap_pitch}]} {
    lappend regular($net) $x
    lappend taken $x
  }
}

# Collect the row ends beside macro sides that no abutting macro covers
set row_halo $::env(MACRO_ROWS_HALO_X)
set row_ends {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  foreach side {1 -1} {
    set edge [expr {$side > 0 ? $x1 : $x0}]
    set covered 0.0
    foreach other $macro_boxes {
      lassign $other a0 b0 a1 b1
      if {abs(($side > 0 ? $a0 : $a1) - $edge) < 1e-3} {
        set covered [expr {$covered + max(0.0, min($y1, $b1) - max($y0, $b0))}]
      }
    }
    set row_end [expr {$edge + $side * $row_halo}]
    if {$covered < $y1 - $y0 - 1e-3 && $row_end > $core_lx + 0.5 && $row_end < $core_ux - 0.5} {
      lappend row_ends [list [format %.3f $row_end] $side]
    }
  }
}

# Add a pair at each row end that lacks a regular strap of either net. The
# pair keeps 0.2 um from other straps, because the grid builder drops a strap
# whose via stacks would not fit beside its neighbour's.
set side_clearance 0.2
set side_pairs 0
foreach end [lsort -unique $row_ends] {
  lassign $end row_end side
  set fed 1
  foreach net {VSS VDD} {
    set near 0
    foreach x $regular($net) {
      set inside [expr {$side * ($x - $row_end)}]
      if {$inside >= $strap_width / 2 && $inside <= $strap_width / 2 + $pair_step} {
        set near 1
      }
    }
    if {!$near} {
      set fed 0
    }
  }
  if {$fed} {
    continue
  }

  # Step into the rows until the pair clears every other strap
  set near_centre [expr {$row_end + $side * ($strap_width / 2 + 0.01)}]
  while {1} {
    set pair [list $near_centre [expr {$near_centre + $side * $pair_step}]]
    set blocked 0
    foreach x $taken {
      foreach centre $pair {
        if {abs($x - $centre) < $strap_width + $side_clearance} {
          set blocked 1
        }
      }
    }
    if {!$blocked} {
      break
    }
    set near_centre [expr {$near_centre + $side * 0.002}]
  }
  set taken [concat $taken $pair]
  set first [expr {min([lindex $pair 0], [lindex $pair 1])}]
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -number_of_straps 1 -offset [format %.3f [expr {$first - $core_lx}]] -nets {VSS VDD}
  puts [format "pdn: row end %.3f gets a strap pair from %.3f um" $row_end $first]
  incr side_pairs
}
puts "pdn: $side_pairs strap pairs at row ends beside macros"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grids: the M5 straps land on the macros' M4 supply rails
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
