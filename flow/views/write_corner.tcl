# Hand-off views of a routed level at one corner

foreach name {VIEW_CORNER VIEW_LIBS VIEW_DB VIEW_SDC VIEW_RULES VIEW_OUT VIEW_SUPPLY_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_RULES)]] {
  if {![file readable $path]} {
    puts "views: $path is missing"
    exit 1
  }
}
file mkdir $out

# Read the corner's libraries alone, so that the model carries only its delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# Extract the routed wires and time with the written file
set spef $out/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $spef.partial
file rename -force $spef.partial $spef
read_spef $spef
puts "views: $design parasitics $spef"

# Read the constraints without the port drivers, which the model would count
# into every arc, and with the clocks propagated through the built tree
set ::env(SDC_FOR_VIEWS) 1
unset -nocomplain ::env(SDC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model of this corner
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model.partial
file rename -force $model.partial $model
puts "views: $design model $model"

# Write the abstract and both netlists once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_abstract.lef
  puts "views: $design abstract $out/${design}_abstract.lef"

  # List the supply straps of the layer where the next level connects
  set layer_name $::env(VIEW_SUPPLY_LAYER)
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    puts "views: no layer $layer_name"
    exit 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $out/${design}_supply.txt w]
  set straps 0
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        puts $file [format "%s %s %.3f %.3f %.3f %.3f" $net $layer_name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr straps
      }
    }
  }
  close $file
  puts "views: $design $straps supply straps on $layer_name"

  # Leave the cells without logic (taps, fillers, decaps) out of the logical netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
          || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_physical.v
  puts "views: $design netlists $out/$design.v $out/${design}_physical.v ([llength $physical] physical masters left out of the first)"
}
