set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan and clock gate cells come only from the RTL or the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DFFASRHQN*}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, also one that is always enabled. The synchronizer flops stay
# through the register policy, which keeps equal registers apart too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/netlist.v
