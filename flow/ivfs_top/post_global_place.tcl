# After global placement

# Drop the DMA stages' regions
# They only steer global placement. Left in place, they make the detailed
# placer move repair buffers of the bus by up to 200 um.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match dma_* [$group getName]]} {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match dma_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "post global place: DMA regions dropped"

# Give the top's own scan outputs nets of their own
# The RTL ties the scan outputs low, and once synthesis and placement have
# removed the buffers, the top's scan outputs share one tie net with each other
# and with tied partition inputs. Move each output that a chain of the top
# drives onto a net of its own before the chains are stitched, so that the
# stitch leaves the shared tie net alone.
set moved 0
foreach spec $::env(SCAN_CHAINS) {
  if {![regexp {^[^:]+:(\d+)(?:-(\d+))?(?::(\w+))?$} $spec -> first last set_name]} {
    utl::error FLW 942 "scan: cannot read chain set $spec"
  }
  if {$last eq ""} {
    set last $first
  }
  set out_prefix [expr {$set_name eq "" ? $::env(SCAN_OUT_PORT) : [lindex $::env(SCAN_SET_$set_name) 2]}]
  for {set bit $first} {$bit <= $last} {incr bit} {
    set name "$out_prefix\[$bit\]"
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 941 "scan: no port $name"
    }
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] > 2} {
      $port disconnect
      $port connect [odb::dbNet_create $block "${out_prefix}_$bit"]
      incr moved
    }
  }
}
puts "scan: $moved scan outputs moved off a shared net"

source $::env(COMMON_DIR)/scan_stitch.tcl

# Buffer the partitions' scan outputs beside their pins
# Each one runs to a port of the top. A partition's timing view gives an
# output pin its net as one lumped load, so a long wire from the pin reads
# several ps later in the view than in flat timing, and the top's shift model
# misses its read-back at the chain outputs. A buffer beside the pin keeps the
# wire behind the buffer.
set buffered 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ivfs_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match scan_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex $::env(SCAN_BUFFER) 0] -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name partition_output_buffer -net_name partition_output_net
    incr buffered
  }
}
puts "post global place: $buffered partition scan outputs buffered beside their pins"
