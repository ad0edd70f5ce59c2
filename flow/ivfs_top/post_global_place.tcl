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
