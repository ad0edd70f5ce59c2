# Supply layer resistance

# Set the resistance of M8 and M9 before the drop analysis of the final report.
# The platform gives these layers none, which stops that analysis (PSM-0021).
# The values are those of the extraction rules at the layers' minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# Swap the H trunk to SLVT
# The trunk is common to every sink of clk, so a faster trunk shortens the
# insertion and moves no sink against another. Its SLVT twin has the same
# footprint and pins, so the swap needs no new placement or routing. The SLVT
# cells are read here alone, so that no repair can take them.
set db [ord::get_db]
set trunk_master [$db findMaster $::env(HTREE_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  read_lef -library $::env(HTREE_TRUNK_LEF)
  set trunk_master [$db findMaster $::env(HTREE_TRUNK_BUFFER)]
}
foreach entry $::env(HTREE_TRUNK_LIBS) {
  lassign [split $entry :] corner lib
  read_liberty -corner $corner $lib
}
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match htree_trunk_* [$inst getName]]} {
    if {$trunk_master eq "NULL" || [$trunk_master getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 977 "pre final: no cell $::env(HTREE_TRUNK_BUFFER) of the width of [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $trunk_master
    $inst setDoNotTouch 1
    lappend trunk [$inst getName]
  }
}
if {![llength $trunk]} {
  utl::error FLW 978 "pre final: no htree_trunk buffers"
}
puts "pre final: [llength $trunk] trunk buffers swapped to $::env(HTREE_TRUNK_BUFFER)"

# Swap the buffers of short input ports to LVT
# The route repair closes an input only as far as its tightened budget and
# can stop short of it on a wide fanout, as on dma_east_ready, whose flat
# timing then fell under the 20 ps port margin. The first buffer behind each
# such pin, its port buffer or the first hold buffer where hold cells stand
# before it, is RVT, and its LVT twin has the same footprint and pins, so the
# swap needs no new placement or routing. A port is swapped only while its
# hold slack keeps PORT_SWAP_HOLD_MARGIN over both corners after the swap.
# The constraints are read after extraction, because their port budgets count
# from the register at the mean clock arrival, which the wires decide. Read
# before it, they counted from another register and read dma_east_ready's
# hold 8 to 10 ps short, so its swap was taken back.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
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

# Swap the registers of short port paths to LVT
# The scan swap gives each register the flavour that synthesis chose, and no
# repair may choose a scan register, so most keep it. A
# port path still short of its budget gets the LVT twin of its capture
# register (inputs) or its launch register (outputs), of the same footprint
# and pins, while hold at the register's pins keeps PORT_SWAP_HOLD_MARGIN.
proc register_hold {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(PORT_SWAP_SLACK)] {
  lappend registers [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(PORT_SWAP_SLACK)] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  lappend registers [get_full_name [$start instance]]
}
set swapped 0
set kept 0
foreach name [lsort -unique $registers] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  set hold_after [register_hold $name]
  if {$hold_after ne "" && $hold_after < $::env(PORT_SWAP_HOLD_MARGIN)} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    incr kept
    continue
  }
  incr swapped
}
puts "pre final: $swapped port registers swapped to LVT, $kept kept RVT for hold"
