source $::env(FLOW_DIR)/port_buffers.tcl
write_def $::env(PLACED_DEF)
