# Clock model before the H-tree

# The H-tree brings clk to each partition's pin at one tap delay, and the
# top's own sinks hang on a branch that is later by the partitions' internal
# insertion. A partition view written from a layout with its tree carries that
# insertion in its own arcs, so with ideal clocks the top's sinks and the
# partitions' pins then need no latency of their own. A view without a tree
# does not, and the top's sinks get GROUP_INSERTION as ideal latency instead.
# With the routed partition's view, a latency of 346 ps on the top's sinks read
# -95.8 ps on the hop into u_group3 at placement, where flat timing of the
# routed block gives about +300 ps on the same paths, and none read +250 ps.
set view_tree 0
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *ivfs_group_*.lib [file tail $lib]]} {
    set file [open $lib]
    set view_tree [regexp {max_clock_tree_path} [read $file]]
    close $file
  }
}
set insertion [expr {$view_tree ? 0 : $::env(GROUP_INSERTION)}]
set partitions [get_cells -filter "ref_name == ivfs_group" *]
set_clock_latency $insertion [get_clocks clk]
foreach cell $partitions {
  set_clock_latency 0 [get_pins [get_full_name $cell]/clk]
}

# One latency cannot follow the insertion at both corners, and at FF it is
# about half as long. Hold from the partitions' outputs is therefore left to
# the timing after the tree, which repairs it with the real latencies.
set_false_path -hold -from $partitions
puts "clock model: top sinks at $insertion ps, partition clock pins at 0"
