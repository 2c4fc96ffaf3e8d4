read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTLINE_FILE) w]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
close $out

set die [$block getDieArea]
set out [open $::env(OUTLINE_FILE).die w]
puts $out [format "%.3f %.3f" [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
close $out

set notch {0 0}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M1" } {
    set notch [list [format "%.3f" [expr { double([$box xMax]) / $dbu }]] [format "%.3f" [expr { double([$box yMax]) / $dbu }]]]
  }
}
set out [open $::env(OUTLINE_FILE).notch w]
puts $out $notch
close $out
