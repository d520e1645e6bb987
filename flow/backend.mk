include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The SRAM clock pins leave their nets before the tree is built and join the register tree after it,
# through a buffer fed SRAM_CLOCK_LEVELS levels above the flops that drive the SRAM inputs.
export PRE_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_PINS = clk rclk wclk
export SRAM_CLOCK_LEVELS = 2
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# TIMING REPAIR
# Both corners are repaired in one session, so hold gets a margin for the fast corner's extraction.
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# Keep-out on M5 beside the SRAM pin columns, in um from the pins.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/groute_prepare.tcl
export MACRO_PIN_ACCESS_MARGIN = 0.2

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPT_DIR)/final_rc.tcl
