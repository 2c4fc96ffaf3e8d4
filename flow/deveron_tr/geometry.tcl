# NAMED DIMENSIONS (um)
set gap_um         3.0   ;# macro to lane, room for the macro pins' via stacks
set column_gap_um  1.0   ;# between tiles, where two macros stand back to back
set spine_um      32.0   ;# top logic under rows S
set channel_um    12.0   ;# between rows of lanes
set north_um      12.0   ;# detector and ring node

set lane_master_name deveron_lane
set ram_master_name  fakeram_256x128

# MASTERS
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane_master [$db findMaster $lane_master_name]
set ram_master  [$db findMaster $ram_master_name]
# The placement stages no longer see PLACE_SITE; the rows carry the site.
if { [info exists ::env(PLACE_SITE)] } {
  set site_name $::env(PLACE_SITE)
} else {
  set site_name [[[lindex [$block getRows] 0] getSite] getName]
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if { $site != "NULL" } {
    break
  }
}
set row_h  [$site getHeight]
set site_w [$site getWidth]

set lane_w [$lane_master getWidth]
set lane_h [$lane_master getHeight]
set ram_w  [$ram_master getWidth]
set ram_h  [$ram_master getHeight]

# TILES AND COLUMNS
set gap        [expr { round($gap_um * $dbu) }]
set column_gap [expr { round($column_gap_um * $dbu) }]
set tile_w     [expr { 2 * $ram_w + 2 * $gap + $lane_w }]
set pitch      [expr { $tile_w + $column_gap }]

# Horizontal bands are whole rows, so that rows and lanes line up.
proc rows_up { length row_h } {
  return [expr { (($length + $row_h - 1) / $row_h) * $row_h }]
}
set spine   [rows_up [expr { round($spine_um * $dbu) }] $row_h]
# The channels are at most their width, so they round down.
set channel [expr { (round($channel_um * $dbu) / $row_h) * $row_h }]
set north   [rows_up [expr { round($north_um * $dbu) }] $row_h]
set band    [rows_up [expr { max($lane_h, $ram_h) }] $row_h]

set row_y(S) $spine
set row_y(A) [expr { $row_y(S) + $band + $channel }]
set row_y(B) [expr { $row_y(A) + $band + $channel }]

set die_w [expr { ((3 * $tile_w + 2 * $column_gap + $site_w - 1) / $site_w) * $site_w }]
set die_h [expr { $row_y(B) + $band + $north }]

# The converter block sits in the notch: column 0 below row A.
set notch_w [expr { ($pitch / $site_w) * $site_w }]
set notch_h $row_y(A)

# TILE ASSIGNMENT
# lane {row column orientation}; A0 is mirrored so that its window pins face the upper channel.
array set tile {
  0 {S 1 R0}
  1 {S 2 R0}
  2 {A 0 MX}
  3 {A 1 R0}
  4 {A 2 R0}
  5 {B 0 R0}
  6 {B 1 R0}
  7 {B 2 R0}
}

proc um { value } {
  upvar dbu dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# A level that synthesis kept is separated by /, a flattened one by a dot.
proc find_inst { block name } {
  set names [list [lindex [split $name /] 0]]
  foreach part [lrange [split $name /] 1 end] {
    set longer {}
    foreach prefix $names {
      lappend longer $prefix/$part $prefix.$part
    }
    set names $longer
  }
  foreach candidate $names {
    set inst [$block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  utl::error FLW 901 "instance $name not found"
}
