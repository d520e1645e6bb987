# LAYOUT TOOL OPTIONS
# Options of the layout tool's own commands, handed to the stock flow's stages as variables.

# The tree builder spends skew on slack unless a bound is given. 25 ps stays inside the 30 ps that the
# port registers may lie from the mean arrival.
PNR_CTS_ARGS = -max_skew 25 -repair_clock_nets

# Hold repair otherwise pads ends that already meet the hold margin, which doubled the hold buffers
# after global route.
PNR_HOLD_ARGS = -hold_missed_only

PNR_FLOW_VARS = CTS_ARGS="$(PNR_CTS_ARGS)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)"
