source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/deveron_lane/window_hold.tcl

# The stage reads the constraints as written by the last, which leave out
# signoff's procedures for the clock arrival.
source /opt/signoff/sdc.tcl

# WINDOW INPUTS
# The repair above takes out delay cells where global-route parasitics cost
# setup, and can't put them back under its hold margin. Once routed and
# extracted, the window inputs had 13 to 20 ps more setup and 5 ps less hold
# at the fast corner than these parasitics gave, so the cells are sized here
# for 8 ps of hold and may leave setup 5 ps short.
window_report 5_grt_repaired
global_route -start_incremental
window_hold {estimate_parasitics -global_routing} 8.0 -5.0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

window_report 5_grt
lane_report 5_grt
