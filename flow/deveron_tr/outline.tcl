source [file join [file dirname [info script]] geometry.tcl]

# The die is the bounding box of the L. floorplan.tcl takes the notch out of
# the rows and blocks it. The core leaves one row free at the south and north
# edges, because a rail on the die's edge loses its vias.
set ::env(DIE_AREA)  "0 0 [um $die_w] [um $die_h]"
set ::env(CORE_AREA) "0 [um $row_h] [um $die_w] [um [expr { $die_h - $row_h }]]"
utl::info FLW 902 "deveron_tr outline [um $die_w] x [um $die_h] um, notch [um $notch_w] x [um $notch_h] um, tile [um $tile_w] um"
