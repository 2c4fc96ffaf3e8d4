source [file join [file dirname [info script]] geometry.tcl]

proc pin_y { inst pin } {
  set box [[$inst findITerm $pin] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# place_macro snaps the origin to the manufacturing grid and the pins to their
# tracks, mirrored copies included.
proc place_locked { inst x y orient } {
  upvar dbu dbu
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# LANES
# The global router's cells are 0.57 um wide from the die's origin. A lane's
# coefficient pins stand on its east edge, two to each cell's height, and
# where that edge ends a few nm past a cell's boundary, as column 2's did
# (292.416 um against 292.410 um), the router counts the cell east of it as
# blocked as well and leaves some of the pins without a track into them
# (run top-46: 17 overflow at column 2's east edges, none at columns 0 and
# 1, whose edges end 126 and 36 nm short of a boundary; run top-47, with
# column 2 54 nm further west: none at any lane's east edge but column
# 0's). Such a column's tile, its lanes and macros, moves west a placement
# site at a time until the edge ends short of the boundary.
set gcell [expr { round(0.57 * $dbu) }]
array set column_shift {0 0 1 0 2 0}
foreach k [lsort [array names tile]] {
  lassign $tile($k) row column orient
  set lane [find_inst $block u_lane$k]
  while { 1 } {
    set x [expr { $column * $pitch + $ram_w + $gap - $column_shift($column) }]
    place_locked $lane $x $row_y($row) $orient
    set past [expr { [[$lane getBBox] xMax] % $gcell }]
    if { $past >= round(0.1 * $dbu) } {
      break
    }
    incr column_shift($column) $site_w
    if { $column_shift($column) > 4 * $site_w } {
      utl::error FLW 966 "column $column's lanes end on a global-route cell boundary however they move"
    }
  }
}
foreach column {0 1 2} {
  if { $column_shift($column) > 0 } {
    utl::info FLW 967 "column $column's tile moves [um $column_shift($column)] um west, off the global route's cell boundary"
  }
}

# COEFFICIENT MACROS
# Bank A stands west of its lane with its pins facing east, bank B east with
# its pins facing west. Each is lifted so that rd_out[0] is level with the
# lane's coefficient pin, and every read bit runs straight across the gap on M4.
foreach k [lsort [array names tile]] {
  lassign $tile($k) row column orient
  set lane [find_inst $block u_lane$k]
  set x0 [expr { $column * $pitch - $column_shift($column) }]
  set mirrored [expr { $orient == "MX" }]

  foreach bank {a b} {
    set ram [find_inst $block u_coef$k/u_ram_$bank/u_macro]
    if { $bank == "a" } {
      set x $x0
      set ram_orient [expr { $mirrored ? "R180" : "MY" }]
    } else {
      set x [expr { $x0 + $ram_w + $gap + $lane_w + $gap }]
      set ram_orient [expr { $mirrored ? "MX" : "R0" }]
    }
    set y $row_y($row)
    place_locked $ram $x $y $ram_orient
    set lift [expr { [pin_y $lane coef_${bank}_i\[0\]] - [pin_y $ram rd_out\[0\]] }]
    place_locked $ram $x [expr { $y + $lift }] $ram_orient

    set worst 0
    for { set i 0 } { $i < 128 } { incr i } {
      set step [expr { abs([pin_y $lane coef_${bank}_i\[$i\]] - [pin_y $ram rd_out\[$i\]]) }]
      set worst [expr { max($worst, $step) }]
    }
    if { $worst > 0 } {
      utl::warn FLW 903 "[$ram getName]: rd_out and coef_${bank}_i differ by up to [um $worst] um"
    }
  }
}
