source $::env(TOP_FLOW_DIR)/clock_root.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
