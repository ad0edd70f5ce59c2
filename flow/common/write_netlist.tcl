# Netlist of a saved stage

read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# Write beside the DEF unless NETLIST_DIR names another folder
set netlist_dir [expr {[info exists ::env(NETLIST_DIR)] ? $::env(NETLIST_DIR) : $::env(RESULTS_DIR)}]
file mkdir $netlist_dir
set netlist [file join $netlist_dir [file rootname $::env(STAGE_ODB)].v]
# Leave out the cells without logic (fillers, decaps, taps), which have no
# simulation model
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match {FILLER*} [$cell getName]] || [string match {DECAP*} [$cell getName]] || [string match {TAPCELL*} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: wrote $netlist"
