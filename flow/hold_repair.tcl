# REPAIR IN TWO STEPS
# Setup is repaired first, then hold with the delay cells, which the platform bars from every other use.
# One delay cell gives the delay of about three of the smallest buffers. HOLD_REPAIR_ARGS holds the tool's
# own options for hold repair.
if {![llength [info procs ::stock_repair_timing_helper]]} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -setup {*}$args

    # The port delays count from a register pin chosen at the mean clock arrival when the constraints were
    # read. They are read again, so that the pin is chosen on the present parasitics, as sign-off does.
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]

    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $cells
    ::stock_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args
    set_dont_use $cells
  }
}
