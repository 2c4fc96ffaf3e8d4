# The lanes go back on their true abstract before the database is written
# (see groute.tcl), and no guide may stand above M7, which the top's signals
# may not use.
proc top_lane_true_view { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster deveron_lane]
  set lanes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "deveron_lane_groute" } {
      continue
    }
    if { ![$inst swapMaster $master] } {
      utl::error FLW 935 "[$inst getName] did not return to the lane abstract"
    }
    incr lanes
  }
  if { $lanes != 8 } {
    utl::error FLW 936 "$lanes lanes returned to the lane abstract, expected 8"
  }
  set top [[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set above 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getRoutingLevel] > $top } {
        incr above
      }
    }
  }
  if { $above > 0 } {
    utl::error FLW 937 "$above route guides above $::env(MAX_ROUTING_LAYER)"
  }
  utl::info FLW 938 "8 lanes back on the lane abstract"
}
# REPAIR ON THE GLOBAL ROUTE
# The route's detours leave some nets far longer than at placement: in
# top-24, a buffer in the detector drove 89 fF and its load took 581 ps at
# SS, the worst setup path of the sign-off (-329.5 ps), among 2,235 pins over
# the slew limit. The design repair runs again on the global route's
# parasitics, with the lanes still on their routing view, and the moved
# cells' nets are routed again. Timing repair is left out here: with both
# corners loaded, the divided clocks' hold reads wrong at the fast corner
# (hold.tcl).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
utl::info FLW 960 [format "after the design repair on the global route: setup WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

top_lane_true_view
