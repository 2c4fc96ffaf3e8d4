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

# DIVIDED CLOCKS
# The tree builder balances each net's own loads only, so clk_div2 and
# clk_div4, whose trees are shallower, stood about 400 ps ahead of clk at the
# slow corner. Each gets delay buffers at its gate until its mean arrival
# comes within a buffer of clk's. Padding every leaf to the latest instead
# took 7,200 buffers and left the registers further apart (run top-13).
set ::delay_cell BUFx4_ASAP7_75t_R
set step 30.0
set means {}
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners slow]]
  }
  dict set means $clock [slow_mean $times]
}
set target [dict get $means clk]
foreach {clock gate} {clk_div2 u_clk.u_gate_div2.u_icg clk_div4 u_clk.u_gate_div4.u_icg} {
  set count [expr { int(([dict get $means $clock] < $target ? $target - [dict get $means $clock] : 0) / $step + 0.5) }]
  foreach inst [$block getInsts] {
    if { [regsub {^clone_\d+_} [$inst getName] {}] == $gate } {
      for { set k 0 } { $k < $count } { incr k } {
        insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$inst getName]/CLK] \
          -buffer_name clock_balance -net_name clock_balanced
      }
    }
  }
  utl::info FLW 920 [format "%s: %d delay buffers at its gate, mean %.1f ps against clk's %.1f" \
    $clock $count [dict get $means $clock] $target]
}
estimate_parasitics -placement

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
# Each lane pin joins its clock's tree as many stages above the nearest
# register of the top as the lane's own latency takes at the slow corner, a
# stage being a buffer of about 31 ps, so that the lane's registers and the
# top's stand together.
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

proc climb { net stages } {
  for { set k 0 } { $k < $stages } { incr k } {
    set inst [driver_of $net]
    if { $inst == "" || [string match ICG* [[$inst getMaster] getName]] } {
      break
    }
    set net [[clock_input $inst] getNet]
  }
  return $net
}

set gates {clk u_clk.u_gate_clk.u_icg clk_div2 u_clk.u_gate_div2.u_icg}
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || ![string match *DF* [[$inst getMaster] getName]] || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set gate [gated_by [$clock_pin getNet]]
  dict for {clock clock_gate} $gates {
    if { $gate == $clock_gate } {
      dict lappend registers $clock [list [$clock_pin getNet] {*}[$inst getLocation]]
    }
  }
}

foreach entry $::lane_clock_pins {
  lassign $entry name clock -
  set pin [[$block findInst $name] findITerm $clock]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach register [dict get $registers $clock] {
    lassign $register net reg_x reg_y
    set distance [expr { abs($reg_x - $x) + abs($reg_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set stages [expr { int([dict get $lane_latency $clock] / 31.0 + 0.5) }]
  set tap [climb $best $stages]
  $pin connect $tap
  utl::info FLW 914 [format "%s/%s on %s, %d stages above the register net %s %.1f um away" \
    $name $clock [$tap getName] $stages [$best getName] [expr { double($best_distance) / $dbu }]]
}

# The lane pins reach back to the gates' own nets, which then span the die,
# so their long wires get buffers.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

top_arrivals 4_tree
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# REPAIR AFTER THE TREE
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
top_arrivals 4_cts
