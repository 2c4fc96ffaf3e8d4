# CLOCK TREE
# RVT buffers, sized with the tree's wires estimated on M5 (tree.tcl). The
# hook after the tree (clock.tcl) sets the two clocks' arrivals, reads the
# constraints again and repairs timing.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# The platform's layer adjustment of 0.25 leaves every layer under half full
# (M3 at 45%) with no overflow. ASAP7 has no antenna rules, so the antenna
# repair after global and detailed routing finds nothing to do.
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/routed.tcl

# FINISH
# The platform's filler and decap cells fill every row after detailed
# routing, and the ECO swaps (eco.tcl) run on that database.
export POST_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/final.tcl
