# UNITS IN REGIONS
# The placer loses its way with regions and a top level both to place: the
# top level diverged once the regions had converged. So the whole top is
# placed first without regions, and the hub, the pilot buffer, the
# compactor, the detector with the ring node, and the broadcast banks are then
# placed again, each in its region (regions.tcl), with every other cell held
# where it stands. The regions then go, because the legalizer would keep
# every other cell out of a region's box.
source [file join [file dirname [info script]] regions.tcl]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -density [place_density_with_lb_addon] -timing_driven -keep_resize_below_overflow 0 \
  -overflow $::env(TOP_REGION_OVERFLOW)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN
# Chains 32 to 39 take the clk registers, chain 40 the ring node's.
estimate_parasitics -placement
source [file join [file dirname [info script]] scan.tcl]
top_scan_stitch {32 33 34 35 36 37 38 39} 40 ring_clk_g scan_in scan_out $::env(SCAN_SYNC_FIRST)

# COLUMN 0'S WINDOW
# Column 0's bank stands in its upper channel, and its 384 window inputs
# come from the hub at the notch's east edge. Their straight lines cross the
# notch, the design repair put their buffers at its northeast corner, and
# the global route then climbed over the one macro column beside the notch
# and overflowed there and in the notch's blockage (run top-24). Each input
# gets a buffer in the upper channel at the east end of column 1, so that
# the window climbs over column 1 and crosses to column 0 in the channel.
# On top-24's synthesis and floorplan (trial top-26, a global route of the
# placed top without its tree) the overflow fell from 13,546 to 4,323, in
# the notch from 6,974 to 1,425, for 0.6% more wire.
estimate_parasitics -placement
# COLUMN0_WINDOW_NORTH bits of the window (spread evenly over its indices)
# take their buffer in the north strip instead, so that they run west along
# the strip and drop to the bank over lane B0 on M7. With all 384 in the
# upper channel, the channel carried 528 nets where column 1 begins (trial
# top-35), more than its tracks, and the router took the rest over lanes A1
# and B1; with 160 in the north strip (trial top-36) the route's overflow
# fell from 6,387 to 4,543.
# The north buffers stand in a row along the strip over lane B1, so that
# their inputs climb over column 1 on M7. Gathered at the column gap (run
# top-36), they stood beside B1's bank registers where the strip was already
# 85% full, and the detailed route left 2,251 violations there. Each has one
# more buffer in each channel below it, on the same vertical: without them
# the design repair buffered the 300 um climb with its own cells, off the
# vertical (trial top-38a). The jogs over lanes S1 and A1 that are left come
# from the first leg, out of the spine (trial top-38c).
set window_x [um [expr { 2 * $pitch - $column_gap / 2 }]]
set window_north 0
if { [info exists ::env(COLUMN0_WINDOW_NORTH)] } {
  set window_north $::env(COLUMN0_WINDOW_NORTH)
}
set upper_y [um [expr { $row_y(B) - $channel / 2 }]]
set lower_y [um [expr { $row_y(A) - $channel / 2 }]]
set north_y [um [expr { $row_y(B) + $band + $north / 2 }]]
set waypoint [list $window_x $upper_y]
set north_x0 [expr { $pitch + $ram_w + $gap + round(5.0 * $dbu) }]
set north_x1 [expr { $pitch + $ram_w + $gap + $lane_w - round(10.0 * $dbu) }]
set waypoints 0
set north_count 0
foreach pin [get_pins -quiet {u_bcast0/window_o*/D}] {
  if { ![regexp {window_o\\?\[(\d+)} [get_full_name $pin] -> bit] } {
    utl::error FLW 944 "no window bit in [get_full_name $pin]"
  }
  incr waypoints
  if { ($bit + 1) * $window_north / 384 <= $bit * $window_north / 384 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location $waypoint \
      -buffer_name column0_window -net_name column0_window_net
    continue
  }
  set step [expr { double($north_x1 - $north_x0) / $window_north }]
  set x [um [expr { round($north_x0 + ($north_count + 0.5) * $step) }]]
  foreach y [list $north_y $upper_y $lower_y] {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
      -buffer_name column0_window -net_name column0_window_net]
    set pin [get_pins [get_full_name $buffer]/A]
  }
  incr north_count
}
if { $waypoints != 384 || $north_count != $window_north } {
  utl::error FLW 941 "column 0's bank has $waypoints window inputs ($north_count north), expected 384 ($window_north)"
}
utl::info FLW 942 "column 0's window: [expr { $waypoints - $north_count }] buffers at $waypoint um, $north_count from x [um $north_x0] to [um $north_x1] um at y $north_y um, each with one in each channel below"

# REPAIR
# The ports are buffered after placement, and the parasitics are estimated
# again after each change of the netlist.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
repair_design_helper

# TIMING
# The synchronous reset and the load enables reach thousands of registers in
# one clk cycle. The design repair strings their buffers in chains of twenty
# and more, which only the timing repair rebuilds as trees. Gate cloning
# copied the divider's clk_div4 gate, whose copy then drove registers with no
# generated clock (run top-6).
repair_timing_helper -setup -skip_gate_cloning
estimate_parasitics -placement

# Port buffers and repair cells added since the grid get their supplies.
global_connect
