# Before global placement

source $::env(TOP_DIR)/clock_model.tcl
source $::env(TOP_DIR)/port_buffers.tcl
