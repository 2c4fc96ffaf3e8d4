source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] arrivals.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
top_arrivals 4_built

proc driver_of { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  return [$driver getInst]
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
         && [[$iterm getMTerm] getName] ni {ENA SE} } {
      return $iterm
    }
  }
  return ""
}

# The gate at the root of a clock net's branch, through its buffers.
proc gated_by { net } {
  while { 1 } {
    set inst [driver_of $net]
    if { $inst == "" } {
      return ""
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [regsub {^clone_\d+_} [$inst getName] {}]
    }
    set input [clock_input $inst]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
}

proc slow_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc slow_arrival { pin_name clock } {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if { ![dict exists $arrivals $clock slow] } {
    utl::error FLW 916 "no arrival of $clock at $pin_name"
  }
  return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# REGISTERS BY LEAF
# The tree builder balances each net's own loads only, so a register behind
# a load-enable gate sits a gate and a subtree later than one beside it, and
# clk_div2 and clk_div4 stand apart from clk. Every register of the three
# clocks is grouped by the cell that drives its clock pin, and each group
# whose mean arrival at the slow corner is early gets delay buffers in front
# of that cell, until all groups meet the latest.
set ::delay_cell BUFx4_ASAP7_75t_R
set step 30.0
proc leaf_groups {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if { $clock ni {clk clk_div2 clk_div4} } {
      continue
    }
    dict for {pin corners} $pins {
      regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if { $inst == "NULL" } {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if { $inst == "NULL" } {
        utl::error FLW 919 "no instance $inst_name in the database"
      }
      set leaf [driver_of [[$inst findITerm $pin_name] getNet]]
      if { $leaf == "" } {
        continue
      }
      dict lappend groups [$leaf getName] [list $clock [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return $groups
}

proc pad { pin_name count } {
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin_name] \
      -buffer_name clock_balance -net_name clock_balanced
  }
}

proc leaf_means {} {
  set means {}
  set domains {}
  dict for {leaf entries} [leaf_groups] {
    set times {}
    foreach entry $entries {
      lassign $entry clock time
      lappend times $time
      dict lappend domains $clock $time
    }
    dict set means $leaf [slow_mean $times]
  }
  return [list $means $domains]
}

# One round: a second took over 15 minutes on the 5,400 buffers of the
# first, and gained little.
for { set round 1 } { $round <= 1 } { incr round } {
  lassign [leaf_means] means domains
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set inserted 0
  dict for {leaf mean} $means {
    set count [expr { int(($target - $mean) / $step + 0.5) }]
    set input [clock_input [$block findInst $leaf]]
    pad $leaf/[[$input getMTerm] getName] $count
    incr inserted $count
  }
  estimate_parasitics -placement
  set spread [expr { $target - [tcl::mathfunc::min {*}[dict values $means]] }]
  utl::info FLW 917 [format "balance round %d: %d leaves, %.1f ps apart, target %.1f ps, %d delay buffers" \
    $round [dict size $means] $spread $target $inserted]
  if { !$inserted } {
    break
  }
}

# MACRO CLOCK PINS
# Each macro's clock pin joins the leaf net of the nearest register that
# only the clk branch's gate feeds.
set flops {}
set ungated {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![string match *DF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$clock getNet]
  if { $net == "NULL" } {
    continue
  }
  if { ![dict exists $ungated [$net getName]] } {
    dict set ungated [$net getName] [expr { [gated_by $net] == "u_clk.u_gate_clk.u_icg" }]
  }
  if { [dict get $ungated [$net getName]] } {
    lappend flops [list {*}[$inst getLocation] $net]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry name -
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach flop $flops {
    lassign $flop flop_x flop_y net
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 911 [format "%s clock from %s, %.1f um from its nearest register" $name \
    [$best getName] [expr { double($best_distance) / $dbu }]]
}

# LANE CLOCK PINS
# Each lane pin joins the nearest net of the top's tree of its clock within
# three levels of the root, and gets delay buffers until its arrival at the
# slow corner is the top's registers' less the lane's own latency, so that
# the lane's registers and the top's stand together.
set lane_latency {}
set report [open [file join $::env(LANE_REPORTS) lane_6_final.rpt]]
while { [gets $report line] >= 0 } {
  if { [regexp {^(clk\S*)\s+slow\s+\d+ registers .* mean\s+([-\d.]+)} $line -> clock mean] } {
    dict set lane_latency $clock $mean
  }
}
close $report
foreach clock {clk clk_div2} {
  if { ![dict exists $lane_latency $clock] } {
    utl::error FLW 913 "no $clock latency in the lane's final report"
  }
}

set gates {clk u_clk.u_gate_clk.u_icg clk_div2 u_clk.u_gate_div2.u_icg}
set taps {}
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-3]_} [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set gate [gated_by [$output getNet]]
  dict for {clock clock_gate} $gates {
    if { $gate == $clock_gate } {
      dict lappend taps $clock [list [$output getNet] {*}[$inst getLocation]]
    }
  }
}

set lane_targets {}
foreach entry $::lane_clock_pins {
  lassign $entry name clock -
  if { ![dict exists $taps $clock] } {
    utl::error FLW 918 "no tree net of $clock within three levels of its root"
  }
  set pin [[$block findInst $name] findITerm $clock]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach tap [dict get $taps $clock] {
    lassign $tap net tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  dict set lane_targets $name/$clock [expr { $target - [dict get $lane_latency $clock] }]
}
estimate_parasitics -placement

for { set round 1 } { $round <= 2 } { incr round } {
  set added 0
  dict for {pin_name lane_target} $lane_targets {
    set clock [lindex [split $pin_name /] 1]
    set count [expr { int(($lane_target - [slow_arrival $pin_name $clock]) / $step + 0.5) }]
    for { set k 0 } { $k < $count } { incr k } {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin_name] \
        -buffer_name lane_clock_delay -net_name lane_clock_delayed
    }
    incr added [expr { max($count, 0) }]
  }
  estimate_parasitics -placement
  utl::info FLW 915 "lane clock round $round: $added delay buffers"
}
dict for {pin_name lane_target} $lane_targets {
  set clock [lindex [split $pin_name /] 1]
  utl::info FLW 914 [format "%s: %.1f ps at the slow corner for %.1f" $pin_name \
    [slow_arrival $pin_name $clock] $lane_target]
}

top_arrivals 4_tree
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# REPAIR AFTER THE TREE
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
top_arrivals 4_cts
