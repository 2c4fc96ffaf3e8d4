# Cell count, slow-corner timing by stage type, and a congestion estimate of a
# placed top. Run through ORFS's 'run' target with the top's config:
# REPORT_ODB names the database, REPORT_DIR the folder for the reports and
# REPORT_SDC the mode (the functional one by default).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_DIR)/deveron_tr_gp.rpt w]

proc say { text } {
  global out
  puts $out $text
  puts $text
}

say "constraints [file tail $::env(REPORT_SDC)], slow corner, ideal clocks, placement parasitics"

# CELLS
# The top's own logic: every instance but the lanes, the macros and the
# physical cells (taps and endcaps).
set counts [dict create logic 0 flops 0 scan 0 gates 0 buffers 0 slvt 0 lvt 0 lanes 0 macros 0 physical 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { $name == "deveron_lane" } {
    dict incr counts lanes
  } elseif { [$master isBlock] } {
    dict incr counts macros
  } elseif { [string match TAPCELL* $name] || [$master getType] == "CORE_WELLTAP" } {
    dict incr counts physical
  } else {
    dict incr counts logic
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [string match *DFF* $name] || [string match SDF* $name] } {
      dict incr counts flops
    }
    if { [string match SDF* $name] } {
      dict incr counts scan
    }
    if { [string match ICG* $name] } {
      dict incr counts gates
    }
    if { [regexp {^(BUF|HB)} $name] } {
      dict incr counts buffers
    }
    if { [string match *_SL $name] } {
      dict incr counts slvt
    }
    if { [string match *_L $name] } {
      dict incr counts lvt
    }
  }
}
set logic [dict get $counts logic]
say ""
say "CELLS"
say [format "  own logic        %6d cells, %.0f um2 (budget 18000, ceiling 36000)" $logic $area]
say [format "  of which flops   %6d, %d of them scan flops" [dict get $counts flops] [dict get $counts scan]]
say [format "  of which gates   %6d clock gates" [dict get $counts gates]]
say [format "  of which buffers %6d" [dict get $counts buffers]]
say [format "  SLVT %.1f%%, LVT %.1f%% of the cells (SLVT at most 35%%)" \
  [expr { 100.0 * [dict get $counts slvt] / $logic }] [expr { 100.0 * [dict get $counts lvt] / $logic }]]
say [format "  taps and endcaps %6d, lanes %d, macros %d" [dict get $counts physical] \
  [dict get $counts lanes] [dict get $counts macros]]

# WHERE THE UNITS LANDED
# The mean and the spread of each unit's flops.
set units {u_smp u_hist u_phase u_clk u_set u_pilot u_bcast0 u_bcast1 u_bcast2 u_comp u_det u_ring}
for { set k 0 } { $k < 8 } { incr k } {
  lappend units u_coef$k
}
say ""
say "UNITS (flops: count, mean x y, and x y of the middle 80%, um)"
foreach unit $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![string match "$unit\[./\]*" $name] || !([string match *DFF* $master] || [string match SDF* $master]) } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs [expr { $x / double($dbu) }]
    lappend ys [expr { $y / double($dbu) }]
  }
  set n [llength $xs]
  if { $n == 0 } {
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set lo [expr { int($n * 0.1) }]
  set hi [expr { int($n * 0.9) }]
  say [format "  %-9s %5d  %6.1f %6.1f   x %6.1f..%6.1f  y %6.1f..%6.1f" $unit $n \
    [expr { [tcl::mathop::+ {*}$xs] / $n }] [expr { [tcl::mathop::+ {*}$ys] / $n }] \
    [lindex $xs $lo] [lindex $xs $hi] [lindex $ys $lo] [lindex $ys $hi]]
}

# TIMING BY STAGE TYPE
# Each endpoint's worst setup path, sorted by its start and end pins. Row B
# holds the lanes farthest from the broadcast banks.
proc path_kind { from to } {
  if { [regexp {^u_lane(\d)/bcast_i} $to -> lane] } {
    return [dict get {0 "broadcast to row S" 1 "broadcast to row S" 2 "broadcast to row A" \
      3 "broadcast to row A" 4 "broadcast to row A" 5 "broadcast to row B, the farthest" \
      6 "broadcast to row B, the farthest" 7 "broadcast to row B, the farthest"} $lane]
  }
  if { [regexp {^u_lane\d/coef_[ab]_i} $to] } {
    return "coefficient read"
  }
  if { [regexp {^u_lane\d/} $to] || [regexp {^u_lane\d/} $from] } {
    return "across the lane boundary"
  }
  if { [regexp {^u_phase\.} $from] && [regexp {^u_phase\.} $to] } {
    return "position loop (inside u_phase)"
  }
  if { [string first / $from] < 0 && ![regexp {\.} $from] || [string first / $to] < 0 && ![regexp {\.} $to] } {
    return "ports"
  }
  return "inside the top"
}

proc pin_or_port { name } {
  if { [llength [get_ports -quiet $name]] } {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
  -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock == "NULL" ? "none" : [get_full_name $clock] }]
  set kind [path_kind $from $to]
  if { ![dict exists $worst $kind] } {
    dict set worst $kind [list $slack 0 0.0 0 $from $to $clock]
  }
  lassign [dict get $worst $kind] first failing total endpoints
  incr endpoints
  if { $slack < 0 } {
    incr failing
    set total [expr { $total + $slack }]
  }
  dict set worst $kind [lreplace [dict get $worst $kind] 1 3 $failing $total $endpoints]
}

say ""
say "SETUP AT THE SLOW CORNER (global placement, ideal clocks)"
say [format "  %-34s %9s %9s %8s %10s  %s" "stage type" endpoints "WNS ps" failing "TNS ps" "worst path"]
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slack failing total endpoints from to clock
  say [format "  %-34s %9d %9.1f %8d %10.1f  %s -> %s (%s)" $kind $endpoints $slack $failing $total $from $to $clock]
}
foreach clock {clk clk_div2 clk_div4 ring_clk} {
  set path [find_timing_paths -path_delay max -corner slow -path_group $clock]
  if { [llength $path] } {
    say [format "  worst in %-9s %9.1f ps" $clock [get_property [lindex $path 0] slack]]
  }
}
set total 0.0
foreach kind [dict keys $worst] {
  set total [expr { $total + [lindex [dict get $worst $kind] 2] }]
}
say [format "  total negative slack %.1f ps" $total]

say ""
say "HOLD, BOTH CORNERS, BEFORE ANY HOLD REPAIR"
set path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if { [llength $path] } {
  set path [lindex $path 0]
  say [format "  %.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# The worst path of each kind in full.
set detail $::env(REPORT_DIR)/deveron_tr_gp_paths.rpt
file delete $detail
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slack failing total endpoints from to
  report_checks -corner slow -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] \
    -fields {fanout cap slew} -digits 1 >> $detail
}

# CONGESTION
# Global placement leaves cells on the macros and in the notch, where the
# router finds no capacity, so the cells are legalized first. Nothing of this
# session is saved. REPORT_ROUTE=0 skips it.
if { [info exists ::env(REPORT_ROUTE)] && !$::env(REPORT_ROUTE) } {
  return
}
detailed_placement
global_route -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(REPORT_DIR)/deveron_tr_gp_congestion.rpt \
  -verbose

# Where the overflow is: the congestion report's boxes, summed by band of the
# floorplan.
source [file join [file dirname [info script]] geometry.tcl]
set bands [list \
  "spine" 0 $row_y(S) \
  "row S (lanes 0, 1)" $row_y(S) [expr { $row_y(S) + $band }] \
  "channel between rows S and A" [expr { $row_y(S) + $band }] $row_y(A) \
  "row A (lanes 2 to 4)" $row_y(A) [expr { $row_y(A) + $band }] \
  "channel between rows A and B" [expr { $row_y(A) + $band }] $row_y(B) \
  "row B (lanes 5 to 7)" $row_y(B) [expr { $row_y(B) + $band }] \
  "north strip" [expr { $row_y(B) + $band }] $die_h]
set overflow [dict create]
set report [open $::env(REPORT_DIR)/deveron_tr_gp_congestion.rpt]
set total 0
while { [gets $report line] >= 0 } {
  if { [regexp {overflow:(\d+)} $line -> count] } {
    set pending $count
  } elseif { [regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\)} $line -> x y] && [info exists pending] } {
    set y [expr { round($y * $dbu) }]
    foreach {name low high} $bands {
      if { $y >= $low && $y < $high } {
        dict incr overflow $name $pending
        break
      }
    }
    incr total $pending
    unset pending
  }
}
close $report
set out [open $::env(REPORT_DIR)/deveron_tr_gp.rpt a]
say ""
say "GLOBAL ROUTE (scratch session, after legalization)"
say [format "  overflow %d in all" $total]
foreach {name low high} $bands {
  if { [dict exists $overflow $name] } {
    say [format "  %-34s %6d" $name [dict get $overflow $name]]
  }
}
close $out
