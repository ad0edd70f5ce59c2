# Port path budgets of the flat block at one corner

set out $::env(BUDGET_OUT)
file mkdir $out

# Read the libraries, both netlists and their parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ivfs_top
read_spef $::env(FLAT_TOP_SPEF)
foreach partition {u_group0 u_group1 u_group2 u_group3} {
  read_spef -path $partition $::env(FLAT_GROUP_SPEF)
}

# Read the top's functional constraints with the tree built, and the partition's derates
unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]
set file [open $::env(FLAT_GROUP_SDC) r]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $command]} {
    eval $command
  }
  set command ""
}
close $file

# Report the worst setup path of each group of ports, a ready on its own
set edges {
  rdresp_in {rdresp_valid rdresp_tag* rdresp_data*}
  rdreq_ready_in {rdreq_ready}
  rdreq_out {rdreq_valid rdreq_addr* rdreq_tag*}
  rdresp_ready_out {rdresp_ready}
  fill_in {fill_valid fill_first fill_last fill_data*}
  fill_ready_out {fill_ready}
  probe_in {probe_valid probe_data*}
  result_ready_in {result_ready}
  probe_ready_out {probe_ready}
  result_out {result_valid result_data*}
  dma_west_in {dma_west_valid dma_west_data*}
  dma_east_ready_in {dma_east_ready}
  dma_west_ready_out {dma_west_ready}
  dma_east_out {dma_east_valid dma_east_data*}
  register_in {reg_req reg_write reg_addr* reg_wdata*}
  register_out {reg_ack reg_rdata*}
}
foreach {name ports} $edges {
  set direction [expr {[string match *_in $name] ? "-from" : "-to"}]
  foreach delay {max min} {
    report_checks $direction [get_ports $ports] -path_delay $delay -format full_clock_expanded \
      -fields {input_pin fanout cap slew} -digits 2 > $out/${name}_$delay.rpt
  }
  puts "budget: $name"
}
