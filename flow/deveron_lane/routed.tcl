source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/deveron_lane/window_hold.tcl

# The stage reads the constraints as written by the last, which leave out
# signoff's procedures for the clock arrival.
source /opt/signoff/sdc.tcl

# WINDOW INPUTS
# The repair above takes out delay cells where global-route parasitics cost
# setup, and can't put them back under its hold margin. Once routed and
# extracted, the window inputs had about 20 ps more setup and 9 ps less hold
# at the fast corner than these parasitics gave, so the cells are sized here
# for 12 ps of hold and may leave setup 10 ps short.
window_report 5_grt_repaired
global_route -start_incremental
window_hold {estimate_parasitics -global_routing} 12.0 -10.0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

window_report 5_grt
lane_report 5_grt
