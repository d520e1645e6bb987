# LAYOUT TOOL OPTIONS
# Options of the layout tool's own commands, handed to the stock flow's stages as variables.

# The tree builder spends skew on slack unless a bound is given. A bound of 20 ps made the tree 20 ps later
# and no tighter than 25 ps did.
# At 833 ps the tree builder aims the leaves of clk_core at 33.1 ps of slew by itself (37.5 ps at 1000 ps),
# which drew the 1.2 GHz grade a tree of nine levels, 266 ps late at SS, whose registers lay up to 25.4 ps
# from their mean once routed (run f0). Aimed at 45 ps it builds the planned depth, 224 ps and 16.4 ps (t2).
# At 1000 ps and its 12,732 sinks the wide derivative got nine levels as well, 270.8 ps at SS and 173.2 ps at
# FF, 21 ps over the 1.0 GHz grade, and its port registers took 897 hold buffers (w0).
PNR_CTS_ARGS = -max_skew 25 -repair_clock_nets $(if $(filter fast wide,$(GRADE)),-max_slew 45)

# Hold repair otherwise pads ends that already meet the hold margin, which doubled the hold buffers
# after global route.
PNR_HOLD_ARGS = -hold_missed_only

# Repair of the detailed route for timing alone, since slew and load are met there, with only the ends
# under the hold margin getting delay cells. flow/route_done.tcl fills in the margins and the extraction
# options for the words in capitals.
PNR_ROUTE_REPAIR = repair_routed_timing -skip_design -hold_args {$(PNR_HOLD_ARGS)} -hold_margin HOLD_MARGIN \
  -setup_margin SETUP_MARGIN -extract_args EXTRACT_ARGS

# Evening out of the routed clock tree, ahead of the repair of the routed design. Gated branches with a
# buffer behind the gate lay up to 21.4 ps after the clk_core mean at SS once routed, where the goal is
# 20 ps. flow/route_done.tcl fills in the words in capitals.
PNR_CLOCK_REPAIR = repair_clock_tree -max_skew SKEW -rounds 2 -extract_args EXTRACT_ARGS

# Estimates that follow the extraction rules, for the SRAM clock branches.
PNR_ESTIMATE_RULES = set_extraction_rules_file

PNR_FLOW_VARS = ESTIMATE_RULES_COMMAND="$(PNR_ESTIMATE_RULES)" CLOCK_REPAIR_COMMAND="$(PNR_CLOCK_REPAIR)" CTS_ARGS="$(PNR_CTS_ARGS)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" ROUTE_REPAIR_COMMAND="$(PNR_ROUTE_REPAIR)"
