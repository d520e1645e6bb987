include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree and the SRAM branches are built of SLVT buffers, which bring the clk_core insertion at SS from
# 376 to 244 ps on the placement of release 1.1 (RVT; LVT gave 308).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# The SRAM clock pins leave their nets before the tree is built and join it after, on branches of their own
# that lead the flops driving the SRAM inputs.
export PRE_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_PINS = clk rclk wclk
# The wide derivative aims its SRAM branches at 20 ps: at 12 ps the branch of u_fetch_v1 came out 7.9 ps
# ahead once routed, below the plan's window of 8 to 16 ps, and its inputs took 60 hold buffers (w1). The
# FIFO branches are built on placement estimates that read them up to 15 ps late; at 20 every branch leads
# by 8.3 ps or more once routed (w2).
export SRAM_CLOCK_LEAD = $(if $(filter wide,$(GRADE)),20,12)
export CLOCK_BRANCH_STAGE = 15
export CLOCK_BRANCH_TOLERANCE = 4
export CLOCK_BRANCH_REACH = 100
export CLOCK_BRANCH_TRIALS = 40
# A branch from a tap further than the span gets repeaters on the way (the FIFOs on the north edge).
export CLOCK_BRANCH_SPAN = 50
export CLOCK_BRANCH_REPEATER = BUFx12f_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# TIMING REPAIR
# Hold lost up to 3 ps from global route to the final extraction, and sign-off found an input's hold
# 2.5 ps worse than the flow's final report did (runs r3 to h10), so 8 ps covers both.
export HOLD_SLACK_MARGIN = 8
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# REPAIR AFTER ROUTING
# The repair after global route leaves some ends 4 to 7 ps under its margin once the detailed route is
# extracted, and sign-off reads input ports 2.5 ps worse again, so hold is repaired once more on the
# extracted route, to 10 ps. A metal-only ECO can add no delay cell, so the base keeps this margin. Setup
# is repaired there to 22 ps, since the routed base must keep 15 ps at sign-off and s10 came out at
# 15.9 ps without it.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/route_done.tcl
# The derivative's routed tree, evened out to 30 ps, left a flop of the channels 26.9 ps from the mean at SS
# (c3); evened out to 20 ps every flop is within 16.1 ps (t1), at +21.8 ps of mean insertion.
export ROUTE_CLOCK_SKEW = $(if $(filter compact,$(GRADE)),20,30)
export ROUTE_HOLD_MARGIN = 10
export ROUTE_SETUP_MARGIN = 22
# In the 1.2 GHz grade the ready inputs of the fetch channels bind setup, and their budgets moved by 9.6 ps
# when the routed tree was evened out after the constraints were read (run f2: +22.6 ps in the repair,
# +13.0 ps in the final report). The 1.0 GHz grade keeps the release 1.2 layout, whose worst path is not
# at a port.
export ROUTE_PORTS_AFTER_TREE = $(if $(filter fast,$(GRADE)),1,0)

# GLOBAL ROUTE
# Keep-out on M5 beside the SRAM pin columns, in um from the pins.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/groute_prepare.tcl
export MACRO_PIN_ACCESS_MARGIN = 0.2

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPT_DIR)/final_rc.tcl
