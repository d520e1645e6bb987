source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# Taps have no function; they leave this session's copy only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST_OUT)
