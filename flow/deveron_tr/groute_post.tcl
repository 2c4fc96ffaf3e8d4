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
top_lane_true_view
