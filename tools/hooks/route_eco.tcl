# Route ECO

# Read the functional constraints on the routed tree
# The shift constraints hold scan_en at 1, and the stage's SDC keeps that from
# the clock tree step. The functional ones leave scan_en free in the layout, so
# the case is taken off before they are read.
proc ::route_eco_functional {} {
  set ::clock_tree_built 1
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  route_eco_slew_limit
}

# Tighten the slew limit in this step
# A level's config can set ROUTE_MAX_SLEW (ps), which then bounds every pin,
# so that the repairs buffer long wires whose slew the layout reads lower
# than sign-off does.
proc ::route_eco_slew_limit {} {
  if {[env_var_exists_and_non_empty ROUTE_MAX_SLEW]} {
    set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
  }
}

proc ::route_eco_summary {stage violations} {
  set cells [llength [[ord::get_db_block] getInsts]]
  puts [format "route eco: %-6s setup WNS %6.1f ps, TNS %7.1f ps, hold WNS %6.1f ps, %d violations, %d cells" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $violations $cells]
  return $cells
}

# Time the route as it stands
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
route_eco_functional
extract_parasitics -for_timing -ext_model_file $rules
set cells_before [route_eco_summary before [detailed_route_num_drvs]]

# Margins and options of the repairs
# The route step erases the slack margins of the earlier steps, so they come
# in as ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN. A level's config can set
# margins of its own for this step in ROUTE_SETUP_SLACK_MARGIN and
# ROUTE_HOLD_SLACK_MARGIN.
set setup_margin 0
set hold_margin 0
set hold_args {}
if {[env_var_exists_and_non_empty ROUTE_SETUP_MARGIN]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
if {[env_var_exists_and_non_empty ROUTE_SETUP_SLACK_MARGIN]} {
  set setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
}
if {[env_var_exists_and_non_empty ROUTE_HOLD_MARGIN]} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
if {[env_var_exists_and_non_empty ROUTE_HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN)
}
if {[env_var_exists_and_non_empty ROUTE_HOLD_ARGS]} {
  set hold_args [list -hold_args $::env(ROUTE_HOLD_ARGS)]
}

# Repair hold in shift mode
# This repair sees no functional setup. A level's config can keep a margin
# here in ROUTE_SHIFT_HOLD_MARGIN, and pnr.mk gives the level's own options of
# hold repair in ROUTE_HOLD_ARGS.
proc ::route_eco_shift {rules hold_args} {
  if {![env_var_exists_and_non_empty SHIFT_SDC]} {
    return
  }
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  route_eco_slew_limit
  puts [format "route eco: shift mode, hold WNS %.1f ps" [worst_slack -min]]
  set shift_margin 0
  if {[env_var_exists_and_non_empty ROUTE_SHIFT_HOLD_MARGIN]} {
    set shift_margin $::env(ROUTE_SHIFT_HOLD_MARGIN)
  }
  log_cmd repair_routed_timing -hold_margin $shift_margin -extract_args [list -ext_model_file $rules] {*}$hold_args
  route_eco_functional
}

# Order the two repairs
# With ROUTE_SHIFT_REPAIR_FIRST = 1 the shift repair comes first and the
# functional repair, under its setup floor, mends the setup that the shift
# repair costs. Otherwise the functional repair comes first, and its padding
# of the ports' hold paths leaves the shift repair little to do.
set shift_first [expr {[env_var_exists_and_non_empty ROUTE_SHIFT_REPAIR_FIRST] && $::env(ROUTE_SHIFT_REPAIR_FIRST)}]
if {$shift_first} {
  route_eco_shift $rules $hold_args
}
log_cmd repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] {*}$hold_args
if {!$shift_first} {
  route_eco_shift $rules $hold_args
}

# Report shift hold after both repairs
if {[env_var_exists_and_non_empty SHIFT_SDC]} {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  puts [format "route eco: shift mode after both repairs, hold WNS %.1f ps" [worst_slack -min]]
  route_eco_functional
}

# Repair setup once more on the contract's port budgets
# The layout's port budgets carry the port margin, so the repairs above go by
# the ports first and can leave short an internal path that sign-off counts.
# With ROUTE_CONTRACT_SETUP = 1 the functional constraints are read again
# without the margins, and one more repair goes by the worst path under them,
# with the same hold margin. A level's config can set this repair's setup
# margin in ROUTE_CONTRACT_MARGIN, and pnr.mk gives its own options in
# ROUTE_CONTRACT_ARGS.
if {[env_var_exists_and_non_empty ROUTE_CONTRACT_SETUP] && $::env(ROUTE_CONTRACT_SETUP)} {
  set saved_margins {}
  foreach name {SDC_INPUT_MARGIN SDC_OUTPUT_MARGIN} {
    if {[info exists ::env($name)]} {
      dict set saved_margins $name $::env($name)
    }
    set ::env($name) 0
  }
  route_eco_functional
  puts [format "route eco: contract budgets, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
  set contract_margin 0
  if {[env_var_exists_and_non_empty ROUTE_CONTRACT_MARGIN]} {
    set contract_margin $::env(ROUTE_CONTRACT_MARGIN)
  }
  set contract_args {}
  if {[env_var_exists_and_non_empty ROUTE_CONTRACT_ARGS]} {
    set contract_args $::env(ROUTE_CONTRACT_ARGS)
  }
  log_cmd repair_routed_timing -setup_margin $contract_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$hold_args {*}$contract_args
  puts [format "route eco: contract budgets after the repair, setup WNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [worst_slack -min]]
  foreach name {SDC_INPUT_MARGIN SDC_OUTPUT_MARGIN} {
    if {[dict exists $saved_margins $name]} {
      set ::env($name) [dict get $saved_margins $name]
    } else {
      unset ::env($name)
    }
  }
  route_eco_functional
}

# Mend what the router left and check the wiring
finish_route
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]

# Report, and stop on what remains
extract_parasitics -for_timing -ext_model_file $rules
set cells_after [route_eco_summary after $violations]
puts "route eco: [expr {$cells_after - $cells_before}] cells added, $faults wiring faults"
if {$violations > 0 || $faults > 0} {
  utl::error FLW 981 "route eco: $violations violations and $faults wiring faults remain"
}
