# LANE CLOCK NETS
# The lanes' clk_div2 pins hang on one net of the compactor's tree, which
# spans the die (clock.tcl). Its long wires get buffers before the route.
repair_clock_nets
detailed_placement
estimate_parasitics -placement
