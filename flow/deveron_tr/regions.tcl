source [file join [file dirname [info script]] geometry.tcl]

# UNITS
# Flat synthesis names a unit's registers, not its gates, so a unit's group
# takes its registers, the clock gates in front of them and every gate of
# their fan-in up to the next register, port or macro. The detector and the
# compactor keep their own level and are taken whole. A gate that two groups
# reach belongs to the first in the order below. The capture logic of the
# pilot buffer (runs top-5 to top-10) goes with the hub, whose phase
# controller gives the hit; the buffer's read mux and capture flags go with
# the buffer, which stands beside the hub (below).
proc is_gate { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    return 0
  }
  return [expr { ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]] }]
}

# Hooks run inside a procedure, so the owners stand in a global.
proc claim { group inst } {
  set name [$inst getName]
  if { [dict exists $::claims $name $group] } {
    return 0
  }
  dict set ::claims $name $group 1
  return 1
}

proc fan_in { group seeds } {
  set todo $seeds
  for { set next 0 } { $next < [llength $todo] } { incr next } {
    set inst [lindex $todo $next]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "CLK" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set cell [$driver getInst]
        if { [is_gate $cell] && [claim $group $cell] } {
          lappend todo $cell
        }
      }
    }
  }
}

proc unit_group { group patterns } {
  upvar block block
  set seeds {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] && [claim $group $inst] } {
        lappend seeds $inst
        break
      }
    }
  }
  # Clock gates in front of the group's registers.
  set gates {}
  foreach inst $seeds {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } {
      continue
    }
    foreach driver [[$clock getNet] getITerms] {
      set cell [$driver getInst]
      if { [$driver isOutputSignal] && [string match ICG* [[$cell getMaster] getName]] && [claim $group $cell] } {
        lappend gates $cell
      }
    }
  }
  set seeds [concat $seeds $gates]
  fan_in $group $seeds
}

set ::claims [dict create]
set order {hub pilot comp north column0 column2}
# The detector's arm and status registers, its tick and the requested index
# go to the hub, with the phase controller's. The arm decision reads the
# request in the north strip and the symbol index in the hub, and its gates,
# placed in the hub, sent the refusal back north (run top-20, -110 ps). The
# index came down to the phase controller's compare through 220 ps of wire,
# and the busy flag, which shares the arm decision's gates, went back north
# to the status register (run top-21, -77.3 and -227.4 ps). The last
# north-strip input of the decision was the settings epoch's copy (run
# top-21, -94.2 ps); its own loads in the detector are clk_div4 paths. The
# framer's ports leave half of clk_div4's period for the wire.
unit_group hub {u_det/armed* u_det/refusal* u_det/tick* u_det/arm_idx* u_det/request_idx*
  u_det/frm_status_o* u_det/epoch_seen*}
unit_group north {u_det/* u_ring.*}
unit_group pilot {u_pilot.*}
# The read mux and the flags are gates outside the detector's level that
# drive its inputs: the buffer's group takes their cone, so that the 128
# bits of the buffer's last row do not travel north.
set pilot_outputs {}
foreach name {capture_busy capture_done} {
  lappend pilot_outputs $name
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend pilot_outputs [format {rd_data\[%d\]} $bit]
}
set pilot_seeds {}
foreach name $pilot_outputs {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 908 "the pilot buffer's output net $name was not found"
  }
  foreach driver [$net getITerms] {
    set cell [$driver getInst]
    if { [$driver isOutputSignal] && [is_gate $cell] && [claim pilot $cell] } {
      lappend pilot_seeds $cell
    }
  }
}
fan_in pilot $pilot_seeds
# Every standard cell of lane A0's bank goes with it, the gates after its
# write registers too: the inverters that drive the macros' data pins were
# left where the placement of the whole die had put them, and the
# legalization moved them out of the notch into the lower channel's west end
# (run top-34: 250 of the bank's cells there, 840 cells of three banks in
# 200 um2), whence their nets crossed the notch's blockage to the macros'
# pins (719 of the notch's 1,045 overflow).
unit_group column0 {u_bcast0/* u_coef2/*}
unit_group column2 {u_bcast2/*}
# Row B's coefficient banks are left to the placer, which puts their write
# registers in the north strip beside their macros' pins. The plan puts them
# in the upper channel; with boxes there (run top-33) the channel's global
# route overflowed where column 0's window runs west along it, 1,605 in the
# channel and 3,223 over lane B1 from the window's nets, against 498 and 874
# in top-28.
unit_group comp {u_comp/*}
unit_group hub {u_smp.* u_hist.* u_phase.* u_clk.* u_set.* u_bcast1/*}

set ::owner [dict create]
set shared 0
dict for {name groups} $::claims {
  foreach group $order {
    if { [dict exists $groups $group] } {
      dict set ::owner $name $group
      break
    }
  }
  if { [dict size $groups] > 1 } {
    incr shared
  }
}
utl::info FLW 904 "$shared gates reached by two groups go to the first of $order"

set area [dict create hub 0.0 pilot 0.0 comp 0.0 north 0.0 column0 0.0 column2 0.0]
dict for {name group} $::owner {
  set master [[$block findInst $name] getMaster]
  dict set area $group [expr { [dict get $area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# REGIONS
# The hub and the compactor stand at the two ends of the spine, the hub
# against the notch's east edge, and the detector and the ring node in the
# north strip under the framer and ring pins. The pilot buffer stands in the
# spine against the hub's east edge, as the plan has it: its row input and
# its flags into the arm decision stay in the spine, and only the 16-bit read
# port, its address and the handshake go north. In the north strip, its 2,048
# registers filled the strip at 57% before repair, its nets spilled over lane
# 5, and the strip's overflow there was 8,591 and 10,673 over the lane (run
# top-23). Each box is sized for its cells
# and their repair at the density below. No box overlaps the notch or a
# macro row.
set region_density 0.55
set growth 1.2
set spine_bottom $row_h
set spine_top [expr { $spine - $row_h }]
set spine_h [expr { $spine_top - $spine_bottom }]
set north_bottom [expr { $row_y(B) + $band + $row_h }]
set north_top [expr { $die_h - $row_h }]

proc box_width { area height {own_growth ""} } {
  upvar region_density region_density growth growth dbu dbu site_w site_w
  if { $own_growth == "" } {
    set own_growth $growth
  }
  set width [expr { round($area * $own_growth / $region_density / ($height / double($dbu)) * $dbu) }]
  return [expr { (($width + $site_w - 1) / $site_w) * $site_w }]
}

# The detector and the ring node take the strip from column 0's east macro
# to the die's east edge. A box sized for their synthesized area (0.4 to
# 208.3 um) held 1,332 um2 of placed cells in 2,413 um2 of free area
# (GPL-1004 in run top-28), 56% before any repair, against the placer's
# target of 60%; the repairs then took its 10 um bins over lane B1's bank A
# to 98%. Over the strip's whole width (runs top-36 to top-47) the detector
# spread over column 0 too, and where the global route's guides cross
# x = 82 um, at lane B0's east edge, 242 of the strip's 628 nets were its
# own, against 187 of column 0's window (run top-46): every route into
# column 0 from the east passes the upper channel or the strip there, and
# both were full. Started at the macro, the box is 226 um wide, and the
# overflow over A0's and B0's east edges fell from 73 to 14 on run top-46's
# floorplan (trial top-46a, whose whole route rose from 110 to 132 as lane
# S1's east edge and the lower channel beside A1 filled) and from 167 to 13
# on run top-47's (run top-48, whose whole route fell from 226 to 95).
set north_x0 [expr { (($ram_w + 2 * $gap + $lane_w) / $site_w) * $site_w }]
set north_w [expr { $die_w - $north_x0 }]
# Column 0's broadcast bank stands in the channel between A0 and B0, whose
# window pins both face it. Placed by the pull of its inputs, it stood in
# column 1's lower channel, and its outputs crossed the lanes and the notch,
# where the top has no horizontal layer (run top-6). Lane A0's write
# registers join it, at the north ends of their macros: column 0 has no
# lower channel, and the placer put those of the macro beside the notch in
# column 1's lower channel and the notch's corner, up to 250 um from their
# pins (run top-22, -119.6 ps).
set column0_bottom [expr { $row_y(A) + $band + $row_h }]
set column0_top [expr { $row_y(B) - $row_h }]
# The banks of columns 1 and 2 stand in the spine under row S, as the plan
# has it, so that their window rises once over row S to rows A and B. Placed
# by the pull of their pins, they stood in the lower channel, and their
# inputs and their outputs to row S crossed lane S1 both ways, which overflowed
# there (run top-18). Column 1's bank joins the hub, which lies under S1;
# column 2's has a box under S2, west of the compactor. The pilot buffer's
# box follows the hub's to the east, and column 2's begins at the later of
# the pilot's east edge and lane S2's west edge.
set lane1_box [[$block findInst u_lane1] getBBox]
set hub_x1 [expr { $notch_w + [box_width [dict get $area hub] $spine_h] }]
# The buffer is registers, which the repairs leave alone, so its box has no
# room for growth.
set pilot_x1 [expr { $hub_x1 + [box_width [dict get $area pilot] $spine_h 1.0] }]
set column2_x0 [expr { max([$lane1_box xMin], $pilot_x1) }]
array set boxes [list \
  hub   [list $notch_w $spine_bottom $hub_x1 $spine_top] \
  pilot [list $hub_x1 $spine_bottom $pilot_x1 $spine_top] \
  comp  [list [expr { $die_w - [box_width [dict get $area comp] $spine_h] }] $spine_bottom $die_w $spine_top] \
  north [list $north_x0 $north_bottom [expr { min($die_w, $north_x0 + $north_w) }] $north_top] \
  column0 [list 0 $column0_bottom $tile_w $column0_top]]
set column2_x1 [expr { min([$lane1_box xMax], [lindex $boxes(comp) 0]) }]
set boxes(column2) [list $column2_x0 $spine_bottom $column2_x1 $spine_top]
if { [box_width [dict get $area column2] $spine_h] > $column2_x1 - $column2_x0 } {
  utl::error FLW 907 "column 2's bank does not fit between the pilot buffer or lane S2's west edge and the compactor"
}

foreach name $order {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$boxes($name)
  set group [odb::dbGroup_create $region $name]
  dict for {inst_name group_name} $::owner {
    if { $group_name == $name } {
      $group addInst [$block findInst $inst_name]
    }
  }
  lassign $boxes($name) x0 y0 x1 y1
  utl::info FLW 905 [format "region %s: %d cells, %.0f um2, box %s %s %s %s um" $name \
    [llength [$group getInsts]] [dict get $area $name] [um $x0] [um $y0] [um $x1] [um $y1]]
}

# SPINE
# What the spine must hold: the hub with column 1's bank, the pilot buffer,
# the compactor, column 2's bank, and the write registers of row S's macros (the flat gates
# of the coefficient banks aside).
set rest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^u_(bcast[12]/|coef[01]/)} [$inst getName]] && ![$master isBlock] } {
    set rest [expr { $rest + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set spine_area [expr { ($die_w - $notch_w) * double($spine_h) / $dbu / $dbu }]
set spine_need [expr { [dict get $area hub] + [dict get $area pilot] + [dict get $area comp] + [dict get $area column2] + $rest }]
utl::info FLW 906 [format "spine: %.0f um2 of cells in %.0f um2 (%.0f%%), %.0f%% with %.0f%% growth" \
  $spine_need $spine_area [expr { 100.0 * $spine_need / $spine_area }] \
  [expr { 100.0 * $spine_need * $growth / $spine_area }] [expr { 100.0 * ($growth - 1) }]]
