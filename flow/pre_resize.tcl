source $::env(FLOW_DIR)/setup_dont_use.tcl
source $::env(FLOW_DIR)/macro_input_buffers.tcl
