source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -corner $::env(CORNERS) -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
