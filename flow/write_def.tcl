source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
write_def $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].def
