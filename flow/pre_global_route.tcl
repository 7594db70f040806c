source $::env(FLOW_DIR)/remove_unloaded.tcl
source $::env(FLOW_DIR)/route_layers.tcl
