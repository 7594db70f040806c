# Flops become scan flops before the core is sized, so that the outline holds the scan area.
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/outline.tcl
