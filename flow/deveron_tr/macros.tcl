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
foreach k [lsort [array names tile]] {
  lassign $tile($k) row column orient
  set lane [find_inst $block u_lane$k]
  set x [expr { $column * $pitch + $ram_w + $gap }]
  place_locked $lane $x $row_y($row) $orient
}

# COEFFICIENT MACROS
# Bank A stands west of its lane with its pins facing east, bank B east with
# its pins facing west. Each is lifted so that rd_out[0] is level with the
# lane's coefficient pin, and every read bit runs straight across the gap on M4.
foreach k [lsort [array names tile]] {
  lassign $tile($k) row column orient
  set lane [find_inst $block u_lane$k]
  set x0 [expr { $column * $pitch }]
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
