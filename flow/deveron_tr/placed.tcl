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
# COLUMN0_WINDOW_NORTH bits of the window take their buffer in the north
# strip instead, so that they run west along the strip and drop to the bank
# over lane B0 on M7. With all 384 in the upper channel, the channel carried
# 528 nets where column 1 begins (trial top-35), more than its tracks, and
# the router took the rest over lanes A1 and B1; with 160 in the north strip
# (trial top-36) the route's overflow fell from 6,387 to 4,543. With 200
# (trial top-39b) it rose from 2,146 to 2,822, and with 128 (trial top-40b)
# it fell from 2,023 to 1,794 while setup at SS after the repair went from
# -63.4 to -107.6 ps, so 160 stays.
# The lanes' window pins stand in bit order along their south edges, so the
# north bits are the ones whose pins stand furthest west in lane B0: each
# drops from the strip straight onto its pin's place in the channel, and
# the bits that come along the channel stop short of those pins. Spread
# over the window's indices (run top-38), both kinds ran west along the
# upper channel to pins all along the lanes' edges, and the channel's
# corner over column 0 carried about 531 nets against about 567 tracks.
# Each north bit has four buffers on its way: in the lower channel, the
# upper channel and the strip on one vertical, and one more in the strip
# straight above its pin. Without the two in the channels the design repair
# buffered the 300 um climb with its own cells, off the vertical (trial
# top-38a); without the last, the run along the strip and the drop to the
# bank were one net, and a north bit (u_hist.newer[30] into
# u_bcast0/window_o[158]) was the worst setup path of run top-38's sign-off
# at SS, -297.7 ps. Each buffer drives about 100 um: as BUFx4 RVT they took
# 115 to 120 ps each at SS, and the north bits met setup by 2.4 ps at
# placement (trial top-39a), so they are LVT BUFx8 (+120.5 ps in trial
# top-40a).
# The verticals stand over column 1's west macros, in the order of the
# bits' pins, so that the climb runs straight up from the hub on M5 and M7
# and the strip's runs do not cross. Over lane B1 (run top-38, trials
# top-39a and top-40a) the bits climbed over lanes S1 and A1 where column
# 1's own window climbs to lane A1's and B1's pins, 384 nets in 37 um, and
# the two overflowed along those lanes' edges (top-40a: 918 of 2,023 over
# S1, A1 and B1; trial top-41a: 276 of 1,507). Gathered at the column gap
# east of column 1 (run top-36), they stood beside B1's bank registers where
# the strip was already 85% full, and the detailed route left 2,251
# violations there.
set window_x [um [expr { 2 * $pitch - $column_gap / 2 }]]
set window_north 0
if { [info exists ::env(COLUMN0_WINDOW_NORTH)] } {
  set window_north $::env(COLUMN0_WINDOW_NORTH)
}
set upper_y [um [expr { $row_y(B) - $channel / 2 }]]
set lower_y [um [expr { $row_y(A) - $channel / 2 }]]
set north_y [um [expr { $row_y(B) + $band + $north / 2 }]]
set waypoint [list $window_x $upper_y]
set north_x0 [expr { $pitch + round(1.0 * $dbu) }]
set north_x1 [expr { $pitch + $ram_w + $gap - round(1.0 * $dbu) }]
set b0 [find_inst $block u_lane5]
set window_bits {}
foreach pin [get_pins -quiet {u_bcast0/window_o*/D}] {
  if { ![regexp {window_o\\?\[(\d+)} [get_full_name $pin] -> bit] } {
    utl::error FLW 944 "no window bit in [get_full_name $pin]"
  }
  set lane_pin [$b0 findITerm "bcast_i\[$bit\]"]
  if { $lane_pin == "NULL" } {
    utl::error FLW 944 "lane B0 has no window pin bcast_i\[$bit\]"
  }
  set box [$lane_pin getBBox]
  lappend window_bits [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $bit $pin]
}
set window_bits [lsort -integer -index 0 $window_bits]
set waypoints 0
set north_count 0
set step [expr { double($north_x1 - $north_x0) / max(1, $window_north) }]
foreach entry $window_bits {
  lassign $entry pin_x bit pin
  incr waypoints
  if { $north_count >= $window_north } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location $waypoint \
      -buffer_name column0_window -net_name column0_window_net
    continue
  }
  set x [um [expr { round($north_x0 + ($north_count + 0.5) * $step) }]]
  foreach location [list [list [um $pin_x] $north_y] [list $x $north_y] [list $x $upper_y] [list $x $lower_y]] {
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name column0_window -net_name column0_window_net]
    set pin [get_pins [get_full_name $buffer]/A]
  }
  incr north_count
}
if { $waypoints != 384 || $north_count != $window_north } {
  utl::error FLW 941 "column 0's bank has $waypoints window inputs ($north_count north), expected 384 ($window_north)"
}
utl::info FLW 942 "column 0's window: [expr { $waypoints - $north_count }] buffers at $waypoint um, $north_count from x [um $north_x0] to [um $north_x1] um at y $north_y um, each with one in each channel below and one in the strip above its pin"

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

# MACRO DATA DRIVERS
# The gate that drives a macro's data or address pin alone stands where the
# placement left it, often over the lane beside the macro, and its wire then
# needs a horizontal run over the lane, where the top has no horizontal
# layer, or along a full channel. Each such gate outside the macro's column
# (the macro and the gap on its pin side) moves into it, keeping its height
# and its order across the column, so that its wire drops straight onto the
# pin over the macro on M5 and M7; the legalizer then finds it a site.
# On run top-44's placement (trial top-45p) 360 gates moved, and the global
# route's overflow fell from 543 to 404, setup at SS after the tree's
# repair -8.5 ps (-7.8 ps before).
proc top_macro_drivers_to_columns { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr { round(3.0 * $dbu) }]
  set margin [expr { round(0.5 * $dbu) }]
  set moved 0
  set macros 0
  foreach inst [$block getInsts] {
    if { ![string match fakeram* [[$inst getMaster] getName]] } {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set pin_x [[[$inst findITerm {wd_in[0]}] getBBox] xMin]
    if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
      set x0 [expr { [$box xMin] - $gap }]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr { [$box xMax] + $gap }]
    }
    set outside {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![string match wd_in* $name] && ![string match addr_in* $name] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set cell [$driver getInst]
        if { [$cell getPlacementStatus] != "PLACED" } {
          continue
        }
        lassign [$cell getLocation] x y
        if { $x < $x0 || $x + [[$cell getMaster] getWidth] > $x1 } {
          lappend outside [list $x $y $cell]
        }
      }
    }
    set count [llength $outside]
    set i 0
    foreach entry [lsort -integer -index 0 $outside] {
      lassign $entry x y cell
      set span [expr { $x1 - $x0 - 2 * $margin - [[$cell getMaster] getWidth] }]
      $cell setLocation [expr { $x0 + $margin + round(($i + 0.5) * $span / double($count)) }] $y
      incr i
      incr moved
    }
  }
  utl::info FLW 962 "$moved drivers of $macros macros' data and address pins moved into their macro columns"
}
top_macro_drivers_to_columns

# COLUMN 0'S WINDOW REGISTERS
# Each of column 0's window registers stands over its bit's pins: lanes A0
# and B0 face each other across the upper channel with their window pins in
# bit order at the same x. Placed by the pull of their inputs, a third of
# them stood east of the lanes, over the macro column, and their outputs ran
# back west along the channel to the pins, and the north bits, which drop
# from the strip above their pins, stepped over lane B0 to reach them.
# With the drivers above and 30 router passes, on run top-44's placement
# (trial top-45r), the overflow fell from 301 to 110, and setup at SS after
# the tree's repair was +0.3 ps.
proc top_column0_window_registers { } {
  set block [ord::get_db_block]
  set lane [$block findInst u_lane5]
  set moved 0
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^u_bcast0/window_o\\?\[(\d+)\\?\]} [$inst getName] -> bit] } {
      continue
    }
    set pin [$lane findITerm "bcast_i\[$bit\]"]
    if { $pin == "NULL" } {
      utl::error FLW 963 "lane B0 has no window pin bcast_i\[$bit\]"
    }
    incr count
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2 }]
    lassign [$inst getLocation] x0 y0
    if { $x != $x0 } {
      $inst setLocation $x $y0
      incr moved
    }
  }
  if { $count != 384 } {
    utl::error FLW 964 "column 0's bank has $count window registers, expected 384"
  }
  utl::info FLW 965 "$moved of column 0's 384 window registers moved over their pins"
}
top_column0_window_registers

# Port buffers and repair cells added since the grid get their supplies.
global_connect
