include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree and the SRAM branches are built of SLVT buffers, which bring the clk_core insertion at SS from
# 376 to 244 ps on the placement of release 1.1 (RVT; LVT gave 308).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# In the wide derivative the line buffers reach the end regions, so no channel lies beside the pass-through
# registers, and the placer put both pass-through gates at the north-west corner beside their enable logic
# (3.2, 131.0 um), where the tree builder kept the stage 1 gate: its trunk ran 243 um from the centre, its
# south registers lay 85 um below it, and clk_fabric's registers lay 12.6 ps from their mean at SS after the
# tree (w2). The 1.0 GHz grade's gates stand in its first channel. Moved to the middle of their registers
# and held there, the stage 1 gate goes to the derivative's first channel (44.4, 90.5 um) and the registers
# lie within 4.5 ps of their mean (w3). Both are held: with the stage 1 gate alone, the stage 2 gate was left
# behind and the registers lay 67.6 ps from their mean once routed (w5).
export CLOCK_GATES_AT_REGISTERS = $(if $(filter wide,$(GRADE)),u_pass.*_gate.u_icg)
# In the 1.2 GHz grade the tree builder kept gates of u_graphics_g0's raw registers beside their enable
# logic and drove the registers through buffers of their own, a stage below the rest, and they lay 32.0 ps
# after the clk_core mean at SS once routed (run 20; the goal is 20). Held at their registers, the gates of up
# to 16 registers that stand more than 15 um from them leave every register within 16.2 ps (trial t1). In
# the 1.0 GHz grade the same rule gave another tree, whose vertical scaler leaves lay 28.5 ps late (t1).
export CLOCK_GATE_REACH = $(if $(filter fast,$(GRADE)),15)
export CLOCK_GATE_SINKS = 16
# The SRAM clock pins leave their nets before the tree is built and join it after, on branches of their own
# that lead the flops driving the SRAM inputs.
export PRE_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_PINS = clk rclk wclk
# Lead aimed at for each macro kind at FF, as the hold check sees it, 7 to 9 ps over the least lead that
# meets the macro's 50 ps hold time at the routed hold margin without a buffer (18 ps for the FIFOs, 5 and
# 9 ps for the two line-buffer kinds), so that the routed branch lands inside its window (doc/plan.rst,
# SRAM clock branches).
export SRAM_CLOCK_LEADS = fakeregfile_128x64 26 fakeram_256x128 12 fakeram7_256x256 18
export CLOCK_BRANCH_STAGE = 15
export CLOCK_BRANCH_TOLERANCE = 4
# The FIFO of u_fetch_v1 stands 300 um from the clock port, and its flops arrive 140 ps after it at FF, so a
# branch that leads them by its window starts at the port's own net.
export CLOCK_BRANCH_REACH = 120
export CLOCK_BRANCH_TRIALS = 40
# A branch from a tap further than the span gets repeaters on the way (the FIFOs on the north edge). The
# router takes these branches to M6 and M7, where a repeater every 50 um made u_fetch_v1's branch 12 ps
# slower than one every 75 um.
export CLOCK_BRANCH_SPAN = 100
export CLOCK_BRANCH_REPEATER = BUFx12f_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# In the 1.0 GHz grade the tree builder drives some gates' registers through a buffer of their own, a stage
# below the rest. The tree stage mends its leaves further than the bound (ps, late arrival at SS on the
# extraction rules) from the mean: a buffer under a gate goes, or the leaf is sized (runs/clock_leaves.rst).
# What the route then moves, the step after the repair of the extracted route bounds (ROUTE_LEAF_CLOCKS).
export CLOCK_LEAF_CLOCKS = $(if $(GRADE),,clk_core)
export CLOCK_LEAF_BOUND = 17
export CLOCK_LEAF_ROUNDS = 3
export CLOCK_LEAF_GATE_ALONE = ICGx4_ASAP7_75t_R
export CLOCK_LEAF_GATES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R

# TIMING REPAIR
# Hold lost up to 3 ps from global route to the final extraction, and sign-off found an input's hold
# 2.5 ps worse than the flow's final report did (runs r3 to h10), so 8 ps covers both.
export HOLD_SLACK_MARGIN = 8
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_R
# After the repair of global routes the wide derivative takes its SLVT data cells back to RVT, or else LVT,
# wherever every path through them and the drivers of their inputs keeps this setup slack (ps). The tree
# stage's repair sizes all cells together while an end fails (the enable of the stage 2 pass-through gate
# from rst_fabric_n), and left 6,993 SLVT data cells, all on paths with 55 ps or more at SS once routed (w2).
# At 60 ps the SLVT share falls from 12.6 to 3.9% and clk_core's setup at SS from +93.2 to +57.6 ps (w7); at
# 40 ps to 3.6% and +38.0 ps (w6). The layout tool's repair_timing -recover_power rebuilt cones of logic and
# took back 703 of 7,644 SLVT cells (trial on the global route of w2).
export VT_RECOVERY_MARGIN = $(if $(filter wide,$(GRADE)),60)
export SKIP_REPORT_METRICS = 1

# REPAIR AFTER ROUTING
# The repair after global route leaves some ends 4 to 7 ps under its margin once the detailed route is
# extracted, and sign-off reads input ports 2.5 ps worse again, so hold is repaired once more on the
# extracted route, to 10 ps. A metal-only ECO can add no delay cell, so the base keeps this margin. Setup
# is repaired there to 22 ps, since the routed base must keep 15 ps at sign-off and s10 came out at
# 15.9 ps without it.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/route_done.tcl
# The registers of each clock that ROUTE_LEAF_CLOCKS names are bounded once more after the repair of the
# extracted route (flow/route_done.tcl): a leaf whose latest register lies more than ROUTE_LEAF_BOUND ps after
# the mean at SS or FF takes its clock one buffer earlier. The tree stage's bounds work on placement
# estimates, and the route moves the leaves by a few ps against the goal of 20 ps.
export ROUTE_LEAF_CLOCKS = clk_core
export ROUTE_LEAF_BOUND = 18
export ROUTE_LEAF_ROUNDS = 2
# The derivative's routed tree, evened out to 30 ps, left a flop of the channels 26.9 ps from the mean at SS
# (c3); evened out to 20 ps every flop is within 16.1 ps (t1), at +21.8 ps of mean insertion.
# The wide derivative's routed tree is not evened out: the repair kept rounds on clk_fabric and clk_apb alone,
# never on clk_core, and made each clock later to take a few ps of skew off it (clk_apb 192.4 to 218.4 ps
# mean at SS for 26.8 to 24.8 ps of skew, wd1 against w2), while its registers lie within 5.2 and 7.6 ps
# of their mean without it once the pass-through gates stand at their registers (wd0).
export ROUTE_CLOCK_SKEW = $(if $(filter compact,$(GRADE)),20,$(if $(filter wide,$(GRADE)),0,30))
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
