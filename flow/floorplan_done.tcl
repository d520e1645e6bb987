# SUPPLY CHECK
set grid_check_args -floorplanning
source $::env(FLOW_SCRIPT_DIR)/check_supply.tcl

# MACRO CHECK
source $::env(FLOW_SCRIPT_DIR)/check_macros.tcl
