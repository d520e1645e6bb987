# LAYOUT TOOL OPTIONS
# Options of the layout tool's own commands, handed to the stock flow's stages as variables.

# The tree builder spends skew on slack unless a bound is given. 25 ps stays inside the 30 ps that the
# port registers may lie from the mean arrival.
PNR_CTS_ARGS = -max_skew 25 -repair_clock_nets

# Hold repair otherwise pads ends that already meet the hold margin, which doubled the hold buffers
# after global route.
PNR_HOLD_ARGS = -hold_missed_only

# Repair of the detailed route for timing alone, since slew and load are met there, with only the ends
# under the hold margin getting delay cells. flow/route_done.tcl fills in the margins and the extraction
# options for the words in capitals.
PNR_ROUTE_REPAIR = repair_routed_timing -skip_design -hold_args {$(PNR_HOLD_ARGS)} -hold_margin HOLD_MARGIN \
  -setup_margin SETUP_MARGIN -extract_args EXTRACT_ARGS

PNR_FLOW_VARS = CTS_ARGS="$(PNR_CTS_ARGS)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" ROUTE_REPAIR_COMMAND="$(PNR_ROUTE_REPAIR)"
