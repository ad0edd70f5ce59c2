# Netlist of a saved stage

read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# Write beside the DEF unless NETLIST_DIR names another folder
set netlist_dir [expr {[info exists ::env(NETLIST_DIR)] ? $::env(NETLIST_DIR) : $::env(RESULTS_DIR)}]
file mkdir $netlist_dir
set netlist [file join $netlist_dir [file rootname $::env(STAGE_ODB)].v]
write_verilog $netlist
puts "netlist: wrote $netlist"
