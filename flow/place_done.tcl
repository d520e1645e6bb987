# Repair and the scan enable tree added cells after the grid was built.
global_connect

set grid_check_args {}
source $::env(FLOW_SCRIPT_DIR)/check_supply.tcl
