source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPT_DIR)/hold_classes.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_hold.txt w]
puts $report "stage $stage"

# PARASITICS
if {[info exists ::env(STAGE_SPEF)]} {
  foreach {corner spef} $::env(STAGE_SPEF) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  puts $report "parasitics extracted"
} else {
  estimate_parasitics -placement
  puts $report "parasitics from placement"
}

# HOLD BUFFERS BY CLASS
set buffers [hold_buffer_classes hold* fast]
puts $report "hold buffers by the class of the worst hold path through them, fast corner"
dict for {class count} $buffers {
  puts $report [format "  %-11s %6d" $class $count]
}
puts $report [format "  %-11s %6d" total [tcl::mathop::+ {*}[dict values $buffers]]]

# WITHOUT HOLD BUFFERS
# The buffers come out and the design is timed again on placement estimates, in each mode and corner,
# to show which paths needed them. The margin is the flow's.
set names [lmap inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  $inst getName
}]
if {[llength $names]} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
set margin $::env(HOLD_SLACK_MARGIN)
foreach mode {func shift} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner {fast slow} {
    write_hold_violations $report "mode $mode, corner $corner, without hold buffers, hold slack under 0 ps" \
      [hold_violations 0 $corner]
    write_hold_violations $report "mode $mode, corner $corner, without hold buffers, hold slack under $margin ps" \
      [hold_violations $margin $corner]
  }
}
close $report
