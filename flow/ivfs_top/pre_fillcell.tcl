# After detailed route

source $::env(TOP_DIR)/htree_layers.tcl
check_htree_layers wires
