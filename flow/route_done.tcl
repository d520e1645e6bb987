# TIMING ON THE EXTRACTED ROUTE
# Port delays are read again first, as before the earlier hold repairs. ROUTE_REPAIR_COMMAND is the
# layout tool's own repair of a routed design, which extracts, repairs, routes the changed nets and
# extracts again.
proc read_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}
read_port_delays

# CLOCK TREE ON THE EXTRACTED ROUTE
# Evening out the tree moves the mean clock arrival that the port delays count from. Where
# ROUTE_PORTS_AFTER_TREE is 1 they are read once more, so that the repair below sees the final budgets.
if {$::env(ROUTE_CLOCK_SKEW) > 0} {
  set words [list SKEW $::env(ROUTE_CLOCK_SKEW) EXTRACT_ARGS [list [list -ext_model_file $::env(RCX_RULES)]]]
  {*}[string map $words $::env(CLOCK_REPAIR_COMMAND)]
  if {$::env(ROUTE_PORTS_AFTER_TREE)} {
    read_port_delays
  }
}

set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
set words [list HOLD_MARGIN $::env(ROUTE_HOLD_MARGIN) SETUP_MARGIN $::env(ROUTE_SETUP_MARGIN) \
  EXTRACT_ARGS [list [list -ext_model_file $::env(RCX_RULES)]]]
{*}[string map $words $::env(ROUTE_REPAIR_COMMAND)]
set_dont_use $delay_cells
