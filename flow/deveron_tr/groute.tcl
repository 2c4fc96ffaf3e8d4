# GLOBAL ROUTING VIEW OF THE LANE
# The lane's abstract blocks M1 to M6 over its whole area, and the global
# router then counts M7 over a lane at a third of its tracks or less: the
# placed top read 231,547 of overflow, most of it window bits over lanes S1
# and A1 that the router had put on M3 and M5 there (run top-18). The detailed
# router reads the true abstract, where M7 is free. For the global route
# alone, each lane stands on a copy of its abstract without the M6
# obstruction, and M6 over it is blocked by a region adjustment instead. The
# POST hook (groute_post.tcl) puts the true abstract back before the database
# is written. On the same placement the overflow fell to 44,567.
proc top_lane_routing_view { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set source [file join $::env(LANE_VIEWS) deveron_lane.lef]
  set view [file join $::env(RESULTS_DIR) deveron_lane_groute.lef]
  set text [read [set f [open $source]]]
  close $f
  set count [regsub -all -line {^(\s+)LAYER M6 ;\n\s+RECT\s+0 0 [^;]*;\n} $text {} text]
  if { $count != 1 } {
    utl::error FLW 931 "the lane abstract has $count whole-area M6 obstructions, expected 1"
  }
  regsub -line {^MACRO deveron_lane$} $text {MACRO deveron_lane_groute} text
  regsub -line {^  FOREIGN deveron_lane } $text {  FOREIGN deveron_lane_groute } text
  regsub -line {^END deveron_lane$} $text {END deveron_lane_groute} text
  set f [open $view w]
  puts -nonewline $f $text
  close $f
  # A database written after the global route keeps the view's master, and
  # a session that routes it again (grt_repair.tcl) reads it from there.
  if { [$db findMaster deveron_lane_groute] == "NULL" } {
    read_lef $view
  }

  # The timing engine checks a swapped master's arcs, so the view gets the
  # lane's timing under its own name.
  foreach corner $::env(CORNERS) {
    set f [open [file join $::env(LANE_VIEWS) deveron_lane_$corner.lib]]
    set lib [read $f]
    close $f
    if { ![regsub {library \(deveron_lane_(\w+)\)} $lib {library (deveron_lane_groute_\1)} lib]
         || ![regsub {cell \("deveron_lane"\)} $lib {cell ("deveron_lane_groute")} lib] } {
      utl::error FLW 939 "the lane's $corner Liberty has no library or cell to rename"
    }
    set copy [file join $::env(RESULTS_DIR) deveron_lane_groute_$corner.lib]
    set f [open $copy w]
    puts -nonewline $f $lib
    close $f
    read_liberty -corner $corner $copy
  }
  set view_master [$db findMaster deveron_lane_groute]
  set dbu [$block getDbUnitsPerMicron]
  set lanes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "deveron_lane" } {
      continue
    }
    set box [$inst getBBox]
    if { ![$inst swapMaster $view_master] } {
      utl::error FLW 932 "[$inst getName] did not take the routing view"
    }
    set_global_routing_region_adjustment [list \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]] \
      -layer M6 -adjustment 1.0
    incr lanes
  }
  if { $lanes != 8 } {
    utl::error FLW 933 "$lanes lanes took the routing view, expected 8"
  }
  utl::info FLW 934 "8 lanes on the routing view, M6 over them blocked by region adjustment"
}
top_lane_routing_view

# LAYER ADJUSTMENTS
# TOP_GRT_LAYER_ADJUSTMENTS, when set, replaces the platform's 0.25 on each
# layer that it names (pairs of layer and adjustment).
if { [info exists ::env(TOP_GRT_LAYER_ADJUSTMENTS)] && $::env(TOP_GRT_LAYER_ADJUSTMENTS) != "" } {
  foreach { layer adjustment } $::env(TOP_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  utl::info FLW 943 "layer adjustments $::env(TOP_GRT_LAYER_ADJUSTMENTS)"
}

# CLOCK NET RULES
# With overflow left, the router drops the tree's double-spacing rule from
# about ten clock nets at a time and routes everything again: top-16 ran six
# such rounds of 30 passes and top-19 began a second round of 10. The rule
# comes off every net before the route instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 940 "non-default rule taken off $ndr_nets nets"

# INCREMENTAL ROUTES
# The flow's power-recovery step closes an incremental route without
# -allow_congestion, which stops on any overflow that is left (GRT-0116,
# run top-19). Closing calls get the flag here.
if { [info commands ::top_global_route] == "" } {
  rename ::global_route ::top_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::top_global_route {*}$args
  }
}
