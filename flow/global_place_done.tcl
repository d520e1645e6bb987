source $::env(FLOW_SCRIPT_DIR)/scan_stitch.tcl
source $::env(FLOW_SCRIPT_DIR)/spares.tcl
