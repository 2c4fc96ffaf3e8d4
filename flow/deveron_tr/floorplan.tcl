source [file join [file dirname [info script]] geometry.tcl]

# NOTCH
# OpenROAD's die is a rectangle, so the notch (the converter's block) lies
# inside it. Its rows are cut away, which keeps cells out, and it is blocked
# for routing on every layer that the top uses, the power grid's included.
# It gets no placement blockage: the global placer counts a blockage's area
# inside every placement region, wherever the region lies, and the regions
# then start from a negative density and diverge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $notch_h || [$box xMin] >= $notch_w } {
    continue
  }
  set name   [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y      [lindex [$row getOrigin] 1]
  set sites  [expr { ([$box xMax] - $notch_w) / $site_w }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $notch_w $y $orient HORIZONTAL $sites $site_w
}

set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_w $notch_h
}

# SCAN
# Every plain flop becomes its scan twin here; the chains are stitched after
# global placement (placed.tcl).
source [file join [file dirname [info script]] scan.tcl]
top_scan_swap scan_en
top_gate_test_enables test_mode
