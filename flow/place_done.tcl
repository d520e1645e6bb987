# Repair and the scan enable tree added cells after the grid was built.
global_connect

set grid_check_args {}
source $::env(FLOW_SCRIPT_DIR)/check_supply.tcl

# Spares keep the places that legalization gave them, so that later repairs move round them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
