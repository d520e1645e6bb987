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

# DFFHQx4 has no scan twin, and scan cells come only from the scan swap. Clock gates are the RVT ICGx1
# alone, written in the RTL or put in below; the layout ties their test enable to scan_en.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL DFFASRHQN*}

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

# CLOCK GATES
# Registers that share an enable get a gate in place of their multiplexers, where at least
# SYNTH_CLOCK_GATE_BITS bits share it.
if {$::env(SYNTH_CLOCK_GATE_BITS) > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/netlist.v
