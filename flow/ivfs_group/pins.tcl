# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(PIN_PITCH)
set layer M5

proc ports_by_bit {pattern {first 0} {last 1000000}} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      if {$bit >= $first && $bit <= $last} {
        lappend ports [list $bit $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Order the pins along the south edge, which faces the band: the codes of the
# west lanes lie west of the clock and those of the east lanes east of it
set west [concat \
  [ports_by_bit {scan_in*}] \
  [ports_by_bit scan_en] \
  [ports_by_bit fill_valid] \
  [ports_by_bit {fill_addr*}] \
  [ports_by_bit {fill_data*}] \
  [ports_by_bit {code_data*} 0 127] \
  [ports_by_bit code_valid] \
  [ports_by_bit {code_count*}] \
  [ports_by_bit {code_beat*}] \
  [ports_by_bit {code_list*}] \
  [ports_by_bit {code_mask*}]]
set east [concat \
  [ports_by_bit rst_n] \
  [ports_by_bit {group_id*}] \
  [ports_by_bit batch_end] \
  [ports_by_bit code_stall] \
  [ports_by_bit scan_done] \
  [ports_by_bit {code_data*} 128 255] \
  [ports_by_bit drain_in_valid] \
  [ports_by_bit drain_in_ready] \
  [ports_by_bit {drain_in_data*}] \
  [ports_by_bit drain_out_valid] \
  [ports_by_bit drain_out_ready] \
  [ports_by_bit {drain_out_data*}] \
  [ports_by_bit {scan_out*}]]
set ordered [concat $west [list clk] $east]

# Check that the order names every signal port once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $signal_ports] ne [lsort -unique $ordered]
    || [llength $ordered] != [llength $signal_ports]} {
  utl::error FLW 911 "pins: the order and the ports differ"
}

# Place the clock on the M5 track nearest the middle of the edge
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set track_origin [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_x [expr {$track_origin + round(($middle - $track_origin) / $track_pitch) * $track_pitch}]
set step [expr {round($pitch / $track_pitch) * $track_pitch}]
set y [expr {[$die yMin] / double($dbu)}]

set index 0
set clock_index [llength $west]
foreach port $ordered {
  set x [expr {$clock_x + ($index - $clock_index) * $step}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  incr index
}
puts [format "pins: %d pins on %s from x %.3f to %.3f um" [llength $ordered] $layer \
  [expr {$clock_x - $clock_index * $step}] [expr {$clock_x + ($index - 1 - $clock_index) * $step}]]
