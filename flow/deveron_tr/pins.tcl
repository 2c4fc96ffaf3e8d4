source [file join [file dirname [info script]] geometry.tcl]

set pin_depth [expr { round(0.3 * $dbu) }]
set edge_margin [expr { round(1.0 * $dbu) }]

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The centre lines of the VDD rails of the rows that reach x. A row in R0
# has its VDD rail on top, a row in MX at its foot.
proc vdd_rails { x } {
  upvar block block
  set rails [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $x || [$box xMax] < $x } {
      continue
    }
    dict set rails [expr { [$row getOrient] == "R0" ? [$box yMax] : [$box yMin] }] 1
  }
  return [dict keys $rails]
}

# Spread the pins evenly between lo and hi along one edge, alternating over the
# layers, each pin on a track of its layer. Edge is the side of the logic that
# the pins face: west (the notch's east edge), east, north or south. Tracks
# within clear of a line in avoid are not used.
proc place_edge { pins layers edge at lo hi {avoid {}} {clear 0} } {
  upvar dbu dbu block block pin_depth pin_depth
  set tech [[ord::get_db] getTech]
  set count [llength $layers]
  for { set l 0 } { $l < $count } { incr l } {
    set layer [$tech findLayer [lindex $layers $l]]
    set grid [$block findTrackGrid $layer]
    set tracks {}
    foreach t [expr { $edge in {west east} ? [$grid getGridY] : [$grid getGridX] }] {
      if { $t < $lo || $t > $hi } {
        continue
      }
      set near 0
      foreach line $avoid {
        if { abs($t - $line) < $clear } {
          set near 1
          break
        }
      }
      if { !$near } {
        lappend tracks $t
      }
    }
    set share {}
    for { set i $l } { $i < [llength $pins] } { incr i $count } {
      lappend share [lindex $pins $i]
    }
    set n [llength $share]
    if { $n == 0 } {
      continue
    }
    set step [expr { double([llength $tracks] - 1) / max($n - 1, 1) }]
    if { $step < 2 } {
      utl::error FLW 904 "$n pins do not fit on [$layer getName] between [um $lo] and [um $hi] um"
    }
    set offset [expr { $n == 1 ? [llength $tracks] / 2 : 0 }]
    set width [$layer getWidth]
    for { set i 0 } { $i < $n } { incr i } {
      set t [lindex $tracks [expr { $offset + int(round($i * $step)) }]]
      switch $edge {
        west  { set x [expr { $at + $pin_depth / 2 }]; set y $t; set size [list [um $pin_depth] [um $width]] }
        east  { set x [expr { $at - $pin_depth / 2 }]; set y $t; set size [list [um $pin_depth] [um $width]] }
        north { set x $t; set y [expr { $at - $pin_depth / 2 }]; set size [list [um $width] [um $pin_depth]] }
        south { set x $t; set y [expr { $at + $pin_depth / 2 }]; set size [list [um $width] [um $pin_depth]] }
      }
      place_pin -pin_name [lindex $share $i] -layer [$layer getName] \
        -location [list [um $x] [um $y]] -pin_size $size
    }
  }
}

# SAMPLE PORT AND HUB
# The sample port enters from the converter's block across the notch's east
# edge, beside the hub. Clocks, resets, the divider and the test controls
# start in the clock unit there, so they share that edge.
set hub_pins [concat [bus smp_data_i 64] smp_valid_i \
  clk ring_clk rst_n ring_rst_n div_sync_i [bus div_phase_o 2] test_mode scan_en \
  [lrange [bus smp_data_i 128] 64 end]]
place_edge $hub_pins {M4 M6} west $notch_w $edge_margin [expr { $spine - $edge_margin }]

# SYMBOL PORT
# East edge beside the compactor at the east end of the spine. Under each M7
# strap a via stack sits on every rail of its net, with fill on M3 to M6
# (pdn.tcl), and the pins' wires run west under the last VDD strap, 3.9 um
# from the edge. The pins keep 120 nm from the VDD rails' centre lines, so
# that a straight wire passes between those stacks: on run top-52, whose
# pins were spread over every track with that strap 54 nm from them, each
# of the 72 pins that the detailed route left with a violation stood within
# 104 nm of one, and none of the 159 pins at 108 nm or more had one.
set sym_pins [concat [bus sym_data_o 256] [bus sym_count_o 5]]
place_edge $sym_pins {M4 M6} east $die_w $edge_margin [expr { $spine - $edge_margin }] \
  [vdd_rails [expr { $die_w - 1 }]] [expr { round(0.12 * $dbu) }]

# FRAMER AND RING
# North edge over the column boundary nearest the hub, so that the detector's
# and the settings' paths down to the hub run along the macro column. The
# ring pins stand east of that column, over lane B1's west end: over lane
# B1's bank A macro (run top-28), they, the ring node's registers, the
# detector and the macro's write registers shared one spot of the strip,
# which held 3,462 of the detailed route's 10,685 violations. The ring
# node's paths to the settings cross into clk through its handshake.
set frm_pins [concat frm_pilot_req_i [bus frm_pilot_idx_i 16] frm_restart_ack_i \
  [bus frm_sym_idx_o 16] frm_restart_o frm_est_valid_o [bus frm_est_o 8] \
  [bus frm_status_o 4] frm_drop_o [bus frm_drop_count_o 16]]
set ring_pins [concat [bus ring_data_i 16] ring_frame_i [bus ring_data_o 16] ring_frame_o]
set frm_span  [expr { round(20.0 * $dbu) }]
set ring_span [expr { round(10.0 * $dbu) }]
place_edge $frm_pins {M5 M7} north $die_h [expr { $notch_w - $frm_span }] $notch_w
set ring_x0   [expr { $pitch + $ram_w + $gap + round(4.0 * $dbu) }]
place_edge $ring_pins {M5 M7} north $die_h $ring_x0 [expr { $ring_x0 + $ring_span }]

# SCAN
# Each lane's chains leave by the edge nearest its row, under or over its own
# column: row S by the south edge, rows A and B by the north edge, clear of the
# framer and ring pins. The top's clk chains leave by the south edge at the hub
# end, and the ring node's chain beside the ring pins.
proc chain_pins { chains } {
  set pins {}
  foreach c $chains {
    lappend pins "scan_in\[$c\]" "scan_out\[$c\]"
  }
  return $pins
}
proc lane_chains { lanes } {
  set chains {}
  foreach k $lanes {
    for { set j 0 } { $j < 4 } { incr j } {
      lappend chains [expr { 4 * $k + $j }]
    }
  }
  return $chains
}

set hub_end [expr { $notch_w + $edge_margin }]
place_edge [chain_pins {32 33 34 35 36 37 38 39}] {M5} south 0 $hub_end [expr { $hub_end + $frm_span }]
place_edge [chain_pins [lane_chains 0]] {M5} south 0 \
  [expr { $pitch + $ram_w }] [expr { $pitch + $ram_w + $lane_w }]
place_edge [chain_pins [lane_chains 1]] {M5} south 0 \
  [expr { 2 * $pitch + $ram_w }] [expr { 2 * $pitch + $ram_w + $lane_w }]

set ring_end [expr { $ring_x0 + $ring_span }]
place_edge [chain_pins 40] {M5} north $die_h [expr { $ring_end + $edge_margin }] \
  [expr { $ring_end + 2 * $edge_margin }]
place_edge [chain_pins [lane_chains {2 5}]] {M5} north $die_h \
  [expr { $ram_w }] [expr { $notch_w - $frm_span - $edge_margin }]
place_edge [chain_pins [lane_chains {3 6}]] {M5} north $die_h \
  [expr { $ring_end + 3 * $edge_margin }] [expr { $pitch + $tile_w }]
place_edge [chain_pins [lane_chains {4 7}]] {M5} north $die_h \
  [expr { 2 * $pitch + $ram_w }] [expr { 2 * $pitch + $ram_w + $lane_w }]
