# Supply layer resistance

# Set the resistance of M8 and M9 before the drop analysis of the final report.
# The platform gives these layers none, which stops that analysis (PSM-0021).
# The values are those of the extraction rules at the layers' minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# Swap the buffers of short input ports to LVT
# The route repair closes an input only as far as its tightened budget and
# can stop short of it on a wide fanout, as on dma_east_ready, whose flat
# timing then fell under the 20 ps port margin. The input buffer beside each
# such pin is RVT, and its LVT twin has the same footprint and pins, so the
# swap needs no new placement or routing. A port is swapped only while its
# hold slack keeps PORT_SWAP_HOLD_MARGIN over both corners after the swap.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set db [ord::get_db]
set swapped 0
foreach port [get_ports -filter "direction == input"] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+)_ASAP7_75t_R$} $master -> base]} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  if {$setup eq "INF" || $setup >= $::env(PORT_SWAP_SLACK) || $hold < $::env(PORT_SWAP_HOLD_MARGIN)} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    continue
  }
  # The port buffers are kept from the repairs, so lift that for the swap
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin

  # Take the swap back where it leaves less hold than the margin
  set hold_after [get_property $output slack_min]
  if {$hold_after < $::env(PORT_SWAP_HOLD_MARGIN)} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    $inst setDoNotTouch $kept
    puts [format "pre final: %s kept RVT, hold %.1f ps after the swap" [get_full_name $port] $hold_after]
    continue
  }
  $inst setDoNotTouch $kept
  incr swapped
  puts [format "pre final: %s buffer %s to %s, setup %.1f ps, hold %.1f ps before and %.1f ps after" \
    [get_full_name $port] [$inst getName] [$twin getName] $setup $hold $hold_after]
}
puts "pre final: $swapped input buffers swapped to LVT"
