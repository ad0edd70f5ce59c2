# Netlist and estimated parasitics of a saved stage

if {![file readable $::env(INPUT_DB)]} {
  puts "inputs: $::env(INPUT_DB) is missing"
  exit 1
}
foreach lib $::env(INPUT_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from the placement, or from the global routes once there are any
estimate_parasitics -$::env(INPUT_ESTIMATE) -spef_file $::env(INPUT_SPEF)

# Leave taps, fillers and end caps out of the netlist, as the final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(INPUT_NETLIST)
puts "inputs: wrote $::env(INPUT_NETLIST) and $::env(INPUT_SPEF)"
