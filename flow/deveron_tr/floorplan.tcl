source [file join [file dirname [info script]] geometry.tcl]

# NOTCH
# OpenROAD's die is a rectangle, so the notch (the converter's block) lies
# inside it. Its rows are cut away, and it is blocked for placement and for
# routing on every layer that the top uses, the power grid's included.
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

odb::dbBlockage_create $block 0 0 $notch_w $notch_h
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_w $notch_h
}

