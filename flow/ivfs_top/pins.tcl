# Top port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set band_middle [expr {$die_height / 2.0}]

# Expand port patterns into bits, each bus in ascending order
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $names]} {
      utl::error FLW 921 "pins: no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

# Place bits in a row along an edge, on the layer's tracks, the row's anchor
# bit at the given position
proc place_row {bits edge layer position {anchor ""} {pitch ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  if {$pitch eq ""} {
    set pitch $::env(PORT_PITCH)
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  if {$edge in {north south}} {
    set grid [lindex [[$block findTrackGrid $tech_layer] getGridX] 0]
    set size [list $width 0.5]
  } else {
    set grid [lindex [[$block findTrackGrid $tech_layer] getGridY] 0]
    set size [list 0.5 $width]
  }
  set step [expr {[$tech_layer getPitch] / double($dbu)}]
  set first [expr {[llength $bits] / 2}]
  if {$anchor ne ""} {
    set first [lsearch -exact $bits $anchor]
  }
  set start [expr {$position - $first * $pitch}]
  set start [expr {($grid / double($dbu)) + round(($start - $grid / double($dbu)) / $step) * $step}]
  set index 0
  foreach bit $bits {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-5s %4d bits on %s from %.3f to %.3f um" $edge [llength $bits] $layer \
    $start [expr {$start + ($index - 1) * $pitch}]]
}

# North edge: read returns towards the stream buffer, requests towards the directory
set north [port_bits {rdresp_data* rdresp_tag* rdresp_valid rdresp_ready
  rdreq_ready rdreq_valid rdreq_tag* rdreq_addr*}]
place_row $north north M7 $centre_x

# South edge: probes, results and the register port to the west of the clock,
# scan next to it to the east, as its chains run up the channel to all four
# partitions, and the table fill beyond
set south [port_bits {probe_valid probe_ready probe_data* result_valid result_ready result_data*
  reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*
  rst_n dma_rst_n scan_en clk scan_in* scan_out* scan_dma_en scan_dma_in* scan_dma_out*
  fill_valid fill_ready fill_first fill_last fill_data*}]
place_row $south south M7 $centre_x clk

# DMA bus across the band, each bit at the same height on both edges
# The bus is spread over most of the band's height, because its M6 wires run
# over the mask table, where the supply stacks take many of the M6 tracks.
set dma_pitch $::env(DMA_PORT_PITCH)
place_row [port_bits {dma_west_valid dma_west_ready dma_west_data*}] west M6 $band_middle "" $dma_pitch
place_row [port_bits {dma_east_valid dma_east_ready dma_east_data*}] east M6 $band_middle "" $dma_pitch

# Check that every port is placed
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$term getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 922 "pins: $unplaced ports are not placed"
}
