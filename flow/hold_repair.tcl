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

    if {[info exists ::setup_repair_only] && $::setup_repair_only} {
      return
    }
    # SRAM INPUTS LATER
    # On global routes the long SRAM branches read up to 25 ps later than once routed (u_fetch_v1 of the
    # first gated layout lagged by 6.9 ps there and led by 18.4 ps after routing), so hold into the macros is
    # left to the repair of the extracted route. The exception lasts for this repair only.
    set sram_inputs {}
    if {[info exists ::sram_hold_after_route] && $::sram_hold_after_route} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
            lappend sram_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
      set_false_path -hold -to $sram_inputs
      utl::info FLW 981 "hold into [llength $sram_inputs] SRAM input pins left to the repair of the routed design"
    }

    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $cells
    ::stock_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args
    set_dont_use $cells
    if {[llength $sram_inputs]} {
      unset_path_exceptions -hold -to $sram_inputs
    }
  }
}
