# CLOCK TREE
# RVT buffers, sized with the tree's wires estimated on M5 (tree.tcl).
# Timing is repaired once the constraints are read again on the built tree
# (clock.tcl).
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/routed.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/final.tcl
