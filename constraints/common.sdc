set_units -time ps -capacitance fF

# CLOCKS
# The speed grade is the one parameter of these constraints: each mode's file sets clk_core's functional
# period in ps before it sources this one, 1000 for the 1.0 GHz grade (func.sdc, flow.sdc, shift.sdc) and
# 833 for the 1.2 GHz grade (func_fast.sdc, flow_fast.sdc, shift_fast.sdc). Every other figure follows.
if {![info exists core_func_period]} {
  error "common.sdc: the mode's file sets no core_func_period"
}
if {$constraint_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
  set apb_period 10000
} else {
  set core_period $core_func_period
  set fabric_period 909
  set apb_period 10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# TEST MODE
# The layout flow leaves scan_en and test_mode free, so that it repairs hold on the shift paths as well.
if {$constraint_mode eq "func"} {
  # Functional use: no shifting, clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: every reset goes through its synchronizer.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$constraint_mode eq "shift"} {
  # Shift: every register takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the synchronized core and APB resets are held inactive.
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]
set apb_reference [at_mean_arrival clk_apb]

proc input_budget {reference delay ports} {
  set_input_delay {*}$reference -max $delay $ports
  set_input_delay {*}$reference -min 0 $ports
}

proc output_budget {reference delay ports} {
  set_output_delay {*}$reference -max $delay $ports
  set_output_delay {*}$reference -min 0 $ports
}

# FETCH CHANNELS
set fetch_delay [expr {0.45 * $core_period}]
input_budget $core_reference $fetch_delay [get_ports -filter "direction == input" fetch_*]
output_budget $core_reference $fetch_delay [get_ports -filter "direction == output" fetch_*]

# DISPLAY AND CAPTURE
output_budget $core_reference [expr {0.40 * $core_period}] [get_ports disp_*]

set capture_delay [expr {0.45 * $core_period}]
input_budget $core_reference $capture_delay [get_ports -filter "direction == input" cap_*]
output_budget $core_reference $capture_delay [get_ports -filter "direction == output" cap_*]

# PASS-THROUGH
# rst_fabric_n is synchronous to clk_fabric and shares the budget of the pass-through inputs.
set pass_delay [expr {0.50 * $fabric_period}]
input_budget $fabric_reference $pass_delay [get_ports {pt_in_* rst_fabric_n}]
output_budget $fabric_reference $pass_delay [get_ports pt_out_*]

# APB
set apb_delay [expr {0.50 * $apb_period}]
input_budget $apb_reference $apb_delay [get_ports -filter "direction == input" apb_*]
output_budget $apb_reference $apb_delay [get_ports -filter "direction == output" apb_*]

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 on clk_fabric and chain 9 on clk_apb.
set chain_clocks [list {*}[lrepeat 8 core] fabric apb]
for {set chain 0} {$chain < 10} {incr chain} {
  set domain [lindex $chain_clocks $chain]
  set reference [set ${domain}_reference]
  set delay [expr {0.50 * [set ${domain}_period]}]
  input_budget $reference $delay [get_ports "scan_in\[$chain\]"]
  output_budget $reference $delay [get_ports "scan_out\[$chain\]"]
}

# TEST ENABLES IN THE LAYOUT FLOW
# scan_en reaches every domain and test_mode the core and APB domains. Both are static outside a test, so
# they are taken at the clock edge of each domain that they reach and given the whole cycle.
if {$constraint_mode eq "flow"} {
  set test_enables {scan_en {core fabric apb} test_mode {core apb}}
  foreach {port domains} $test_enables {
    foreach domain $domains {
      set_input_delay {*}[set ${domain}_reference] -add_delay 0 [get_ports $port]
    }
    foreach launch $domains {
      foreach capture $domains {
        if {$launch ne $capture} {
          # A test enable's arrival on one clock is checked only at that clock's registers.
          set_false_path -from [get_clocks clk_$launch] -through [get_ports $port] -to [get_clocks clk_$capture]
        }
      }
    }
  }
}

# ASYNCHRONOUS RESETS
# One functional core cycle bounds each clock crossing and each reset's way to its synchronizer, in every mode.
set crossing_bound $core_func_period

# The timer's own setup check counts a bounded path from an input without a delay as unconstrained, so the
# layout flow gives the resets a zero delay to start from. Sign-off takes the bounds alone.
if {$constraint_mode eq "flow"} {
  set_input_delay 0 -clock clk_core [get_ports rst_core_n]
  set_input_delay 0 -clock clk_apb [get_ports rst_apb_n]
}

# rst_core_n meets only the first flop of its synchronizer, at any phase of clk_core. Its delay there is
# bounded and its hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n] \
  -to [get_pins u_reset_core.sync_meta_n*/D]
# rst_core_n: asynchronous, no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_apb_n meets only the first flop of its synchronizer, at any phase of clk_apb, and is bounded the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_apb_n] \
  -to [get_pins u_reset_apb.sync_meta_n*/D]
# rst_apb_n: asynchronous, no hold check.
set_false_path -hold -from [get_ports rst_apb_n]

# CLK_APB TO CLK_CORE
# The update request is a level into a two-flop synchronizer. It is bounded so that it reaches the core
# within a cycle, and its hold is not checked because the two clocks have no fixed phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] \
  -to [get_pins u_registers.u_request_sync.sync_meta*/D]
# Update request: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_pins u_registers.u_request_sync.sync_meta*/D]

# The staged set is held still while the request is up, and the core loads it only at a frame start after
# the request has passed its synchronizer. Bounding it like the request keeps it ahead of that load.
set staged_registers [get_pins u_registers.*u_*.q*/CLK]
set_max_delay $crossing_bound -ignore_clock_latency -from $staged_registers -to [get_clocks clk_core]
# Staged set: held data, no hold check between unrelated clocks.
set_false_path -hold -from $staged_registers -to [get_clocks clk_core]

# CLK_CORE TO CLK_APB
# The update acknowledge is a level into a two-flop synchronizer, bounded like the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_registers.u_ack_sync.sync_meta*/D]
# Update acknowledge: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_registers.u_ack_sync.sync_meta*/D]

# The status reports are levels held for at least a frame into a two-flop synchronizer each.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_registers.u_status_sync.sync_meta*/D]
# Status reports: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_registers.u_status_sync.sync_meta*/D]
