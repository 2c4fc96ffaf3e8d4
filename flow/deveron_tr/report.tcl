# Cell count, slow-corner timing by kind of path, and a congestion estimate of
# a placed top. Run through ORFS's 'run' target with the top's config:
# REPORT_ODB names the database, REPORT_DIR the folder for the reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(REPORT_DIR)/deveron_tr_gp.rpt w]

proc say { out text } {
  puts $out $text
  puts $text
}

# CELLS
# The top's own logic: every instance but the lanes, the macros and the
# physical cells (taps and endcaps).
set counts [dict create logic 0 flops 0 buffers 0 lanes 0 macros 0 physical 0]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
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
    if { [regexp {^(BUF|HB)} $name] } {
      dict incr counts buffers
    }
  }
}
say $out "CELLS"
say $out [format "  own logic        %6d cells, %.0f um2 (budget 18000, ceiling 36000)" [dict get $counts logic] $area]
say $out [format "  of which flops   %6d" [dict get $counts flops]]
say $out [format "  of which buffers %6d" [dict get $counts buffers]]
say $out [format "  taps and endcaps %6d, lanes %d, macros %d" [dict get $counts physical] \
  [dict get $counts lanes] [dict get $counts macros]]

# WHERE THE UNITS LANDED
# Registers keep their unit's name in the flat netlist: the mean and the
# spread of each unit's flops.
set units {u_smp u_hist u_phase u_clk u_set u_pilot u_bcast0 u_bcast1 u_bcast2 u_comp u_det u_ring}
for { set k 0 } { $k < 8 } { incr k } {
  lappend units u_coef$k
}
say $out ""
say $out "UNITS (flops: count, mean x y, and x y of the middle 80%, um)"
foreach unit $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match "$unit\[./\]*" $name] || ![string match *DFF* [[$inst getMaster] getName]] } {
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
  say $out [format "  %-9s %5d  %6.1f %6.1f   x %6.1f..%6.1f  y %6.1f..%6.1f" $unit $n \
    [expr { [tcl::mathop::+ {*}$xs] / $n }] [expr { [tcl::mathop::+ {*}$ys] / $n }] \
    [lindex $xs $lo] [lindex $xs $hi] [lindex $ys $lo] [lindex $ys $hi]]
}

# TIMING BY KIND OF PATH
# Each endpoint's worst setup path at the slow corner, sorted into the kinds
# of the floorplan by its start and end pins.
proc path_kind { from to } {
  if { [regexp {^u_lane(\d)/bcast_i} $to -> lane] } {
    return "broadcast to lane $lane"
  }
  if { [regexp {^u_lane\d/coef_[ab]_i} $to] } {
    return "coefficient read"
  }
  if { [regexp {^u_lane\d/(offset_i|valid_i)} $to] } {
    return "lane controls (offset, valid)"
  }
  if { [regexp {^u_lane\d/bank_i} $to] } {
    return "lane bank select"
  }
  if { [regexp {^u_lane\d/} $to] } {
    return "lane reset and test inputs"
  }
  if { [regexp {^u_lane\d/sym} $from] } {
    return "lane symbols to the compactor"
  }
  if { [regexp {^u_lane\d/} $from] } {
    return "lane scan outputs"
  }
  if { [regexp {u_macro/} $to] } {
    return "to the macros (address, write)"
  }
  if { [regexp {^u_phase\.} $from] && [regexp {^u_phase\.} $to] } {
    return "position loop (inside u_phase)"
  }
  if { [string first / $from] < 0 || [string first / $to] < 0 } {
    return "ports"
  }
  return "inside the top"
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set kind [path_kind $from $to]
  if { ![dict exists $worst $kind] } {
    dict set worst $kind [list $slack 0 $from $to]
  }
  if { $slack < 0 } {
    dict set worst $kind [lreplace [dict get $worst $kind] 1 1 [expr { [lindex [dict get $worst $kind] 1] + 1 }]]
  }
}

say $out ""
say $out "SETUP AT THE SLOW CORNER (global placement, ideal clocks)"
say $out [format "  %-40s %10s %10s  %s" kind "slack ps" failing "worst path"]
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slack failing from to
  say $out [format "  %-40s %10.1f %10d  %s -> %s" $kind $slack $failing $from $to]
}
close $out

# The worst path of each kind in full.
proc pin_or_port { name } {
  if { [string first / $name] < 0 } {
    return [get_ports $name]
  }
  return [get_pins $name]
}
set detail $::env(REPORT_DIR)/deveron_tr_gp_paths.rpt
file delete $detail
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slack failing from to
  report_checks -corner slow -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] \
    -fields {fanout cap slew} -digits 1 >> $detail
}

# CONGESTION
# Global placement leaves cells on the macros and in the notch, where the
# router finds no capacity, so the cells are legalized first. Nothing of this
# session is saved.
detailed_placement
global_route -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(REPORT_DIR)/deveron_tr_gp_congestion.rpt \
  -verbose
