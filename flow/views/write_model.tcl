# Timing model of a routed level in one mode

foreach name {VIEW_CORNER VIEW_MODE VIEW_LIBS VIEW_DB VIEW_SPEF VIEW_MODE_SDC VIEW_MODEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_DB) $::env(VIEW_SPEF)] $::env(VIEW_MODE_SDC)] {
  if {![file readable $path]} {
    puts "views: $path is missing"
    exit 1
  }
}

# Read the corner's libraries alone, and the parasitics that its own session extracted
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set design [[ord::get_db_block] getName]

# Read the mode without the port drivers, with the clocks propagated through the built tree
set ::env(SDC_FOR_VIEWS) 1
unset -nocomplain ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_MODE_SDC) {
  read_sdc $sdc
}

# Give each further source port of a clock a clock of its own with the same
# waveform. The model relates every arc of a clock to one of its ports, so one
# clock on clk and reg_clk would time the register port's flops from clk, with
# the load and arrival of the wrong pin.
foreach clock [all_clocks] {
  set ports [get_property $clock sources]
  if {[llength $ports] < 2} {
    continue
  }
  set name [get_name $clock]
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  create_clock -name $name -period $period -waveform $waveform [get_ports [get_full_name [lindex $ports 0]]]
  foreach port [lrange $ports 1 end] {
    set split ${name}_[get_full_name $port]
    create_clock -name $split -period $period -waveform $waveform [get_ports [get_full_name $port]]
    puts "views: clock $name split, $split on [get_full_name $port]"
  }
}
set_propagated_clock [all_clocks]

# Write the model
set model $::env(VIEW_MODEL_OUT)
write_timing_model -library_name ${design}_${mode}_$corner $model.partial
file rename -force $model.partial $model
puts "views: $design $mode model $model"
