# Writes the shapes that image.py draws: openroad -exit image_data.tcl, with
# TOP_IMAGE_ODB and TOP_IMAGE_TSV set.
read_db $::env(TOP_IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(TOP_IMAGE_TSV) w]

proc box_line { out kind name layer box } {
  puts $out [join [list $kind $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

box_line $out die [$block getName] - [$block getDieArea]
foreach inst [$block getInsts] {
  box_line $out [string tolower [[$inst getMaster] getType]] [$inst getName] [[$inst getMaster] getName] [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  box_line $out blockage - - [$blockage getBBox]
}
# The notch has no placement blockage (floorplan.tcl); its M1 obstruction
# stands for it.
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] != "NULL" && [[[$obstruction getBBox] getTechLayer] getName] == "M1" } {
    box_line $out blockage - - [$obstruction getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $out pin [$bterm getName] [[$box getTechLayer] getName] $box
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in {M7 M8 M9} } {
        box_line $out strap [$net getName] $layer $box
      }
    }
  }
}
close $out
