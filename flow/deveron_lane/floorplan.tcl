# SIZE
# Sourced before the floorplan is made. The die comes from the synthesized
# cells: the flops become scan flops, the tree and repair add LANE_GROWTH
# percent, and the routed lane must then stand at LANE_UTILIZATION percent.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_twin {}
foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster ${scan}_ASAP7_75t_R]
}

set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set family [lindex [split [$master getName] _] 0]
  if {[dict exists $scan_twin $family]} {
    incr flops
    set scan_area [expr {$scan_area + [master_area [dict get $scan_twin $family]] - $area}]
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die is as tall as the macros beside it. Its core leaves one row free
# at the top and bottom edges, where pdngen would drop the outer rails' vias
# (PDN-0195), and four sites at the west and east edges, where it would make
# the rails' ends M1 and M2 supply pins.
set height [expr {$::env(LANE_HEIGHT_ROWS) * $row_height}]
set rows [expr {$::env(LANE_HEIGHT_ROWS) - 2}]
set core_height [expr {$rows * $row_height}]
set margin [expr {4 * double([$site getWidth]) / $dbu}]

# Widths step by 0.432 um, a whole number of sites and of M5 tracks.
set width_step 0.432
set grown_area [expr {($cell_area + $scan_area) * (1 + $::env(LANE_GROWTH) / 100.0)}]

# Taps: an endcap at each row end, and taps 25 um apart on alternate rows,
# one per 50 um of row.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set core_width [expr {$grown_area / ($::env(LANE_UTILIZATION) / 100.0) / $core_height}]
set taps [expr {round($rows * (2 + $core_width / 50.0))}]
set routed_area [expr {$grown_area + $taps * $tap_area}]
set core_width [expr {$routed_area / ($::env(LANE_UTILIZATION) / 100.0) / $core_height}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $row_height \
  [expr {$width - $margin}] [expr {$height - $row_height}]]

set size_report [open $::env(REPORTS_DIR)/lane_size.rpt w]
foreach {label value} [list \
    "synthesized cells" [format "%d, of them %d flops" [llength [$block getInsts]] $flops] \
    "synthesized area" [format "%.1f um2" $cell_area] \
    "scan flops add" [format "%.1f um2" $scan_area] \
    "tree and repair add" [format "%s%%" $::env(LANE_GROWTH)] \
    "taps" [format "%.0f cells, %.1f um2" $taps [expr {$taps * $tap_area}]] \
    "routed area" [format "%.1f um2" $routed_area] \
    "utilization when routed" [format "%s%%" $::env(LANE_UTILIZATION)] \
    "rows" [format "%d of %.3f um, in a die of %d" $rows $row_height $::env(LANE_HEIGHT_ROWS)] \
    "core" [format "%.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
    "die" [format "%.3f x %.3f um" $width $height]] {
  puts $size_report [format "%-26s %s" $label $value]
  puts [format "lane size: %-26s %s" $label $value]
}
close $size_report

# PINS
# Called from io.tcl once the rows exist. Each coefficient pin faces its
# macro's rd_out pin across the gap: bank A stands west of the lane mirrored
# (MY), bank B east of it (R0), both with their bottom edges MACRO_PIN_OFFSET
# um above the lane's. Mirroring about the y axis keeps the pins' heights.
proc place_lane_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]

  set macro_db [odb::dbDatabase_create]
  odb::read_lef $macro_db $::env(TECH_LEF)
  set macro [[odb::read_lef $macro_db $::env(MACRO_LEF)] findMaster fakeram_256x128]
  set macro_dbu [[$macro_db getTech] getDbUnitsPerMicron]

  foreach mterm [$macro getMTerms] {
    if {![regexp {^rd_out\[(\d+)\]$} [$mterm getName] -> bit]} continue
    set box [$mterm getBBox]
    set y [expr {$::env(MACRO_PIN_OFFSET) + ([$box yMin] + [$box yMax]) / 2.0 / $macro_dbu}]
    place_pin -pin_name "coef_a_i\[$bit\]" -layer M4 -location [list 0 $y] \
      -pin_size {0.096 0.024} -force_to_die_boundary
    place_pin -pin_name "coef_b_i\[$bit\]" -layer M4 -location [list $width $y] \
      -pin_size {0.096 0.024} -force_to_die_boundary
  }
  odb::dbDatabase_destroy $macro_db

  # The clocks enter at the middle of the south edge, in the gaps between the
  # grid's M5 straps (5.4 um pitch from 0.3 um), on M5 tracks.
  set gap [expr {floor($width / 2 / 5.4) * 5.4 + 3.0}]
  foreach clock {clk clk_div2} x [list $gap [expr {$gap + 5.4}]] {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $clock -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }

  # The window feed comes from the south. Its bits stay in order, so that
  # the feed above the lanes needs no crossings.
  set_io_pin_constraint -region bottom:* -group -order -pin_names [port_names bcast_i]
  set_io_pin_constraint -region bottom:* -pin_names [port_names offset_i valid_i]

  # Every other pin is on the south edge too. Lane A0 stands mirrored about
  # the x axis with its south edge in the upper channel and its north edge
  # against the notch, which is blocked on every layer, so no pin may face
  # north.
  set_io_pin_constraint -region bottom:* \
    -pin_names [port_names sym_o sym_valid_o bank_i rst_n test_mode scan_en scan_in scan_out]
}

# The bit names of the ports given, in bit order.
proc port_names {args} {
  set names {}
  foreach port $args {
    set pattern [format {^%s(\[(\d+)\])?$} $port]
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp $pattern [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "no port $port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
