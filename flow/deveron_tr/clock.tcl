source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] arrivals.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE GATE PAIRS
# Each lane's clk and clk_div2 pins are driven by a pair of gates of their
# own beside the lane: a copy of the clk branch's gate (enable tied high) and
# a copy of the divider's clk_div2 gate (the same enable and test enable),
# both clocked from one net of the top's tree. The lane's own clk to clk_div2
# crossings then see the two pins within the two gates' difference at every
# corner. With one clk_div2 gate at the hub for all eight lanes, padded to
# the lanes' clk pins on the mean (run top-28), flat timing put lane 7's
# clk_div2 pin so far after its clk pin that the lane's hold_q to sym_o
# crossing missed hold by 144.9 ps at SS, which the lane's timing view, and so
# the top's sign-off, cannot show. The gates are made before the constraints
# are read, so that the copies of the divider's gate carry clk_div2 at once
# (its definition matches them); their clock pins hang on the clk branch's
# root until the lanes get their trunks (below).
set clk_gate [$block findInst u_clk.u_gate_clk.u_icg]
set div2_gate [$block findInst u_clk.u_gate_div2.u_icg]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set root_net [[$clk_gate findITerm GCLK] getNet]
set ::lane_gates [dict create]
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] != "deveron_lane" } {
    continue
  }
  set lane_name [$lane getName]
  foreach {pin gate} [list clk $clk_gate clk_div2 $div2_gate] {
    set copy [odb::dbInst_create $block [$gate getMaster] clone_${lane_name}_[$gate getName]]
    [$copy findITerm CLK] connect $root_net
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    if { $pin == "clk" } {
      set tie [odb::dbInst_create $block $tie_master clone_${lane_name}_[$gate getName]_tie]
      set enable [odb::dbNet_create $block clone_${lane_name}_clk_enable]
      [$tie findITerm H] connect $enable
      [$copy findITerm ENA] connect $enable
    } else {
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    }
    set net [odb::dbNet_create $block ${lane_name}_${pin}]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    # Beside the lane's pin, outside the lane: the pins are on the edge that
    # faces its channel or the spine.
    set lane_box [$lane getBBox]
    set pin_box [[$lane findITerm $pin] getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$copy getMaster] getWidth] / 2 }]
    if { [$pin_box yMin] - [$lane_box yMin] < [$lane_box yMax] - [$pin_box yMax] } {
      set y [expr { [$lane_box yMin] - 3 * [[$copy getMaster] getHeight] }]
    } else {
      set y [expr { [$lane_box yMax] + 2 * [[$copy getMaster] getHeight] }]
    }
    foreach inst [concat [list $copy] [expr { $pin == "clk" ? [list $tie] : {} }]] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    dict set ::lane_gates $lane_name $pin [list $copy $net]
  }
}
global_connect
detailed_placement
utl::info FLW 915 "[dict size $::lane_gates] lanes get a gate pair each beside their clock pins"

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

# GATED BRANCHES
# The tree builder takes each load-enable gate as one sink and builds the
# gate's own tree below it, so the registers behind a gate stood one to
# seven stages after the free registers of their clock, the pilot buffer's
# rows 310 ps after. Each gate's clock pin moves up the tree, to the net whose
# arrival brings the gate's registers closest to the free registers' mean.
# A second round corrects for the wires that the first one added.
proc slow_arrival { pin } {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  return ""
}

proc first_gate { net } {
  while { 1 } {
    set inst [driver_of $net]
    if { $inst == "" } {
      return ""
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [clock_input $inst]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
}

proc is_unit_gate { gate } {
  return [expr { [string match u_clk.* [$gate getName]] || [string match clone_* [$gate getName]] }]
}

for { set round 1 } { $round <= 2 } { incr round } {
  set behind [dict create]
  set free [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners slow]]
      set gate [first_gate [[sta::sta_to_db_pin $pin] getNet]]
      if { $gate == "" || [is_unit_gate $gate] } {
        dict lappend free $clock $time
      } else {
        dict lappend behind [$gate getName] [list $clock $time]
      }
    }
  }

  set moved 0
  dict for {name entries} $behind {
    set times {}
    foreach entry $entries {
      lassign $entry clock time
      lappend times $time
    }
    set late [expr { [slow_mean $times] - [slow_mean [dict get $free $clock]] }]
    set arrival [slow_arrival [get_pins $name/CLK]]
    if { $late < 30.0 || $arrival == "" } {
      continue
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    set best [$clock_pin getNet]
    set best_error $late
    set net $best
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "" } {
        break
      }
      set upper [slow_arrival [get_pins [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]]]
      if { $upper == "" } {
        break
      }
      set error [expr { abs($arrival - $late - $upper) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
      if { [string match ICG* [[$driver getMaster] getName]] || $upper < $arrival - $late } {
        break
      }
      set net [[clock_input $driver] getNet]
    }
    if { $best != [$clock_pin getNet] } {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  utl::info FLW 921 "round $round: $moved of [dict size $behind] load-enable gates moved up the tree"
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
}

# EARLY LEAVES
# The tree reaches some registers on short branches, most of them the hub's
# beside the gate, up to 280 ps before the clk registers' mean, and the
# sample port's registers among them missed setup by 163 ps against a budget
# taken at the mean (run top-21). Each leaf net whose registers stand more
# than two steps early gets delay buffers at its driver. The clock unit's own
# registers stay early, because the reset synchronizer's fan-out gains by it,
# all but the four that say whether a divided domain still owes a reset
# (div2_seen, div2_owed, div4_seen, div4_owed). These drive the divided
# domains' resets across into clk_div2 and clk_div4, and left early they set
# the skew within clk and at a crossing pair (flat timing of run top-49:
# div2_owed the earliest clk register at 550.0 ps, 153.8 ps before the
# compactor's port register that it resets). Their leaf net carries the
# clock unit's other registers too, so they get delay buffers of their own,
# on their clock pins alone, up to the clk mean.
set ::delay_cell BUFx4_ASAP7_75t_R
set step 30.0
set leaves [dict create]
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set time [sta::time_sta_ui [dict get $corners slow]]
  lappend times $time
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend leaves [[$iterm getNet] getName] [list $pin [$iterm getInst] $time]
}
set target [slow_mean $times]
set padded 0
set added 0
set owed [dict create]
dict for {name sinks} $leaves {
  set pins {}
  set leaf_times {}
  set own 0
  foreach sink $sinks {
    lassign $sink pin inst time
    if { [regexp {^u_clk\.div[24]_(seen|owed)} [$inst getName]] } {
      dict lappend owed $name [list $pin $time]
      continue
    }
    if { [string match u_clk.* [$inst getName]] } {
      set own 1
    }
    lappend pins $pin
    lappend leaf_times $time
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set count [expr { int(($target - [slow_mean $leaf_times]) / $step) }]
  if { $own || $count < 2 } {
    continue
  }
  # The buffers and their nets take different names. With one name for both,
  # insert_buffer made a buffer and a net called clock_early34714, and every
  # netlist reader of the sign-off stopped on it (run top-22).
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name clock_early -net_name clock_early_net
  }
  incr padded
  incr added $count
}
utl::info FLW 922 [format "%d early leaf nets got %d delay buffers, aimed at the clk mean of %.1f ps" $padded $added $target]
set owed_count 0
dict for {name sinks} $owed {
  incr owed_count [llength $sinks]
}
if { $owed_count != 4 } {
  utl::error FLW 909 "$owed_count registers of the divided domains' owed resets found, expected 4"
}
dict for {name sinks} $owed {
  set pins [lmap sink $sinks {lindex $sink 0}]
  set mean [slow_mean [lmap sink $sinks {lindex $sink 1}]]
  set count [expr { int(($target - $mean) / $step + 0.5) }]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name clock_owed -net_name clock_owed_net
  }
  utl::info FLW 918 [format "%d owed-reset registers of %s at %.1f ps on the mean got %d delay buffers of their own" \
    [llength $pins] $name $mean [expr { max($count, 0) }]]
}
estimate_parasitics -placement

# DIVIDED CLOCKS
# The tree builder balances each net's own loads only, so clk_div2 and
# clk_div4, whose trees are shallower, stood about 400 ps ahead of clk at the
# slow corner. Each gets delay buffers at its gate until its mean arrival
# comes within a buffer of clk's. Padding every leaf to the latest instead
# took 7,200 buffers and left the registers further apart (run top-13).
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

# LEAVES TO ONE ARRIVAL
# After the steps above the top's registers still spread over about 225 ps
# at the slow corner (run top-24: clk registers from 475 to 700 ps, most of
# them below 650, clk_div2 at 500 and clk_div4 from 475 to 600), and the
# worst setup paths after the tree's repair were crossings from clk into the
# divided clocks: the pilot buffer's capture flag into the detector
# (-222.0 ps) and the clock unit's stretch count into the compactor's
# outputs (-206.3 ps). Every leaf net of the three clocks whose registers
# stand, on the mean, a step or more ahead of the 90th percentile of the clk
# registers gets delay buffers at its driver. The clock unit's own registers
# stay early, as above. On top-24's placement (trial top-25) 708 leaf nets
# took 1,228 buffers, the clk registers then stood from 550 to 700 ps,
# clk_div2 at 600 and clk_div4 from 525 to 600, and setup after the tree's
# repair went from -222.0 to -172.1 ps, with hold at FF from -90.0 to
# -142.4 ps.
# The registers that take an input port within a few cells stay where the
# steps above left them, on their clock's mean: the ports' budgets count from
# the register that stands at the mean, hold with no delay outside, so a
# port register padded to the 90th percentile misses hold by what it stands
# after the mean less its short path from the port (run top-49: smp_valid_i
# into u_smp.valid, behind four of these buffers 95 ps after the budget's
# reference, -44.0 ps at SS).
# Only the functional data ports count: a scan input reaches its chain's
# first register by the scan input pin, in the shift mode alone, where the
# clock runs at 10 ns, and the ring ports are the ring clock's (run top-50's
# tree left the leaves of the chains' first registers unpadded, with the
# other registers on those leaves, among them u_phase.sym_idx[13], which
# then missed setup at SS by 125.8 ps on the router's parasitics).
proc port_registers { } {
  set found [dict create]
  set data_ports {smp_data_i* smp_valid_i frm_* div_sync_i}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL"
         || ![tcl::mathop::+ {*}[lmap pattern $data_ports {string match $pattern $name}]] } {
      continue
    }
    set nets [list [$bterm getNet]]
    for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [$master isBlock] } {
            continue
          }
          if { [string match *DF* [$master getName]] } {
            dict set found [$inst getName] 1
            continue
          }
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
set port_registers [port_registers]
set port_leaves [dict create]
set leaves [dict create]
set clk_times {}
dict for {clock pins} [::clock_arrival::latencies] {
  if { $clock ni {clk clk_div2 clk_div4} } {
    continue
  }
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set iterm [sta::sta_to_db_pin $pin]
    if { [string match u_clk.* [[$iterm getInst] getName]] } {
      continue
    }
    if { $clock == "clk" } {
      lappend clk_times $time
    }
    if { [dict exists $port_registers [[$iterm getInst] getName]] } {
      dict set port_leaves [[$iterm getNet] getName] 1
    }
    dict lappend leaves [[$iterm getNet] getName] [list $pin $time]
  }
}
# A port register's leaf net also carries other registers, and the clock
# unit's registers keep the early leaves step off it: on run top-52 the leaf
# of u_smp.valid and five u_hist.newer port registers stood about 145 ps
# before the port registers' mean, and u_phase.sym_idx[13] on the same leaf
# set the worst setup path at SS (-58.6 ps) and u_hist.newer[55] the port
# skew (145.4 ps). On such a leaf the other registers get a chain of their
# own up to the 90th percentile, and then the port registers one up to the
# clk mean.
set clk_times [lsort -real $clk_times]
set clk_mean [slow_mean $clk_times]
set target [lindex $clk_times [expr { int(0.9 * [llength $clk_times]) }]]
set padded 0
set added 0
set port_added 0
proc pad_pins { pins times aim cell name } {
  if { [llength $pins] == 0 } {
    return 0
  }
  set count [expr { int(($aim - [slow_mean $times]) / $::step) }]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net
  }
  return [expr { max($count, 0) }]
}
set ::step $step
dict for {name sinks} $leaves {
  if { ![dict exists $port_leaves $name] } {
    set count [pad_pins [lmap sink $sinks {lindex $sink 0}] [lmap sink $sinks {lindex $sink 1}] \
      $target $::delay_cell clock_level]
    if { $count > 0 } {
      incr padded
      incr added $count
    }
    continue
  }
  set port_pins {}
  set port_times {}
  set other_pins {}
  set other_times {}
  foreach sink $sinks {
    lassign $sink pin time
    if { [dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]] } {
      lappend port_pins $pin
      lappend port_times $time
    } else {
      lappend other_pins $pin
      lappend other_times $time
    }
  }
  incr added [pad_pins $other_pins $other_times $target $::delay_cell clock_level]
  incr port_added [pad_pins $port_pins $port_times $clk_mean $::delay_cell clock_port]
}
utl::info FLW 925 [format "%d leaf nets got %d delay buffers, aimed at the clk registers' 90th percentile of %.1f ps; %d leaf nets of %d port registers got %d, aimed at the clk mean of %.1f ps" \
  $padded $added $target [dict size $port_leaves] [dict size $port_registers] $port_added $clk_mean]
estimate_parasitics -placement

# REGISTERS BY BRANCH
# The top's registers that only the clk branch's gate or the clk_div2 gate
# feeds, with their clock nets and places.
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

proc nearest_register { registers x y } {
  set best ""
  foreach register $registers {
    lassign $register net reg_x reg_y
    set distance [expr { abs($reg_x - $x) + abs($reg_y - $y) }]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  return $best
}

# The net on the way from a leaf up the tree whose arrival at the slow corner
# comes closest to the target, not above a clock gate.
proc tap_near { net target } {
  set best $net
  set best_error ""
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" } {
      break
    }
    set arrival [slow_arrival [get_pins [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]]]
    if { $arrival == "" } {
      break
    }
    set error [expr { abs($arrival - $target) }]
    if { $best_error == "" || $error < $best_error } {
      set best $net
      set best_error $error
    }
    if { [string match ICG* [[$driver getMaster] getName]] || $arrival < $target } {
      break
    }
    set net [[clock_input $driver] getNet]
  }
  return $best
}

# MACRO CLOCK PINS
# Each macro's clock pin hangs on the clk branch where its own write
# registers take their clock: the net into the load-enable gate of the
# nearest of them (or that register's leaf net, where no such gate stands
# between it and the clk branch's gate), or above it, at the net whose
# arrival at the slow corner comes closest to 40 ps before the earliest of
# those registers. Hung on the leaf net of the nearest register that the
# clk branch's gate alone feeds, the macros stood 136 ps after their write
# registers at FF (trial top-35, u_coef4's bank A), and their 50 ps of hold
# on every data pin made 1,990 of the 2,870 hold misses at FF after the
# tree; and at the die's west edge that register stood 118.2 um away across
# lane A0, where the write registers' own gates stand beside the macro
# (run top-51: u_coef2/u_ram_a's clock 257 ps after its write registers at
# FF at sign-off, -56.0 ps of hold).
proc register_behind { iterm } {
  set net [$iterm getNet]
  for { set level 0 } { $level < 4 && $net != "NULL" } { incr level } {
    set inst [driver_of $net]
    if { $inst == "" } {
      return ""
    }
    if { [$inst findITerm CLK] != "NULL" } {
      return $inst
    }
    set input [clock_input $inst]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set register_arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set register_arrival [[[sta::sta_to_db_pin $pin] getInst] getName] \
    [sta::time_sta_ui [dict get $corners slow]]
}

set macro_lead 40.0
set macro_targets [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name -
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set writes {}
  set best ""
  set distance ""
  for { set bit 0 } { $bit < 128 } { incr bit 9 } {
    set register [register_behind [$inst findITerm wd_in\[$bit\]]]
    if { $register == "" || ![dict exists $register_arrival [$register getName]] } {
      continue
    }
    lappend writes [dict get $register_arrival [$register getName]]
    set source [[$register findITerm CLK] getNet]
    set gate [first_gate $source]
    set place $register
    if { $gate != "" && ![is_unit_gate $gate] } {
      set source [[$gate findITerm CLK] getNet]
      set place $gate
    }
    if { [gated_by $source] != [dict get $gates clk] } {
      continue
    }
    lassign [$place getLocation] x y
    set reach [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $reach < $distance } {
      set best $source
      set distance $reach
    }
  }
  if { [llength $writes] == 0 } {
    utl::error FLW 945 "$name: no register found behind its write data"
  }
  if { $best == "" } {
    utl::error FLW 930 "$name: none of its write registers takes its clock from the clk branch"
  }
  set target [expr { [tcl::mathfunc::min {*}$writes] - $macro_lead }]
  dict set macro_targets $name $target
  set tap [tap_near $best $target]
  $pin connect $tap
  utl::info FLW 911 [format "%s clock from %s, above its write registers' net %s %.1f um away, aimed at %.1f ps" \
    $name [$tap getName] [$best getName] [expr { double($distance) / $dbu }] $target]
}
# A buffer of its own drives each pin. It stands beside the tap's driver, so
# that the tap's net, which clocks registers too, takes only its input pin:
# standing by the macro, as on run top-52, it hung up to 89 um of wire on
# that net, and u_coef2's two buffers on the net of its word registers'
# load-enable gate made those registers the latest of clk (skew within clk
# 411.3 ps in the flat timing).
proc driver_place { net } {
  set driver [driver_of $net]
  if { $driver == "" } {
    utl::error FLW 1001 "the clock net [$net getName] has no driving cell"
  }
  set box [$driver getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  lassign $entry name -
  lassign [driver_place [[[$block findInst $name] findITerm clk] getNet]] x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name macro_clock -net_name macro_clock_net
}
detailed_placement

# The aim above is taken at the tap's driver, and the wire to the macro's
# pin comes on top of it: lane A0's macros, 80 um from the nearest rows, were
# still up to 131 ps late at FF (trial top-36a). While a macro's pin arrives
# more than 10 ps after its aim, its buffer's input moves one net up the
# tree, and the buffer stays where it stands. A net further up can stand
# further away, so a move that left the pin later is taken back, and that
# macro stays. On top-36a's placement (trial top-37a)
# the hold misses at FF after the tree fell from 1,847 to 673, and the hold
# buffers at FF from 3,176 to 1,086.
# The timing update comes before the arrivals are read.
set last_move [dict create]
set settled [dict create]
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set undone 0
  dict for {name target} $macro_targets {
    set arrival [slow_arrival [get_pins $name/clk]]
    set buffer_input [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    set input [clock_input [$buffer_input getInst]]
    if { [dict exists $last_move $name] } {
      lassign [dict get $last_move $name] lower before
      dict unset last_move $name
      if { $arrival == "" || $arrival > $before } {
        $input disconnect
        $input connect $lower
        dict set settled $name 1
        incr undone
        continue
      }
    }
    if { $round == 8 || [dict exists $settled $name] || $arrival == "" || $arrival <= $target + 10.0 } {
      continue
    }
    set tap [$input getNet]
    set driver [driver_of $tap]
    if { $driver == "" || [string match ICG* [[$driver getMaster] getName]] } {
      continue
    }
    $input disconnect
    $input connect [[clock_input $driver] getNet]
    dict set last_move $name [list $tap $arrival]
    incr moved
  }
  utl::info FLW 946 "round $round: $moved macro clock buffers moved up the tree, $undone moved back"
  if { $moved == 0 && $undone == 0 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {name target} $macro_targets {
  utl::info FLW 947 [format "%s clock pin at %.1f ps at SS, aimed at %.1f ps" $name [slow_arrival [get_pins $name/clk]] $target]
}

# LANE CLOCK PINS
# The lane's own tree takes about 330 ps at the slow corner to its
# registers, so the top must bring the lane's pins within about 270 ps of
# the clk port for the lane's registers to stand within 600 ps. Hung on the
# register tree, each lane's gate pair took the branch's root (the lanes'
# aim lay below it) and reached the lane's pins through the clock nets'
# repair buffers, and the lane registers stood near 800 ps at placement and
# at 996.6 ps once routed (run top-36). Each lane's gate pair now takes its
# clock from the clk port's own net, like the clock unit's gates, through a
# trunk of its own: LVT buffers in the spine and the channels, on the
# straight way from the port to the pair. The climb over a row of lanes is
# one wire on M7, since no cell stands over a lane. Lanes nearer the port
# then get delay buffers at their pair until all lane pins arrive together,
# at the latest trunk's arrival, or where that is earlier, at the top's
# registers' mean less the lane's own latency, capped (below).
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

source [file join [file dirname [info script]] geometry.tcl]
set spine_y [expr { $spine / 2 }]
set lower_y [expr { $row_y(A) - $channel / 2 }]
set upper_y [expr { $row_y(B) - $channel / 2 }]
# Column 0 stands over the notch: its trunks climb just east of it.
set notch_climb_x [expr { $notch_w + round(3.0 * $dbu) }]
set trunk_step [expr { round(60.0 * $dbu) }]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]

# Points along a horizontal run, at most one step apart, the end included.
proc run_points { x0 x1 y step } {
  set points {}
  set n [expr { int(ceil(abs(double($x1 - $x0)) / $step)) }]
  for { set k 1 } { $k <= $n } { incr k } {
    lappend points [list [expr { $x0 + round(double($x1 - $x0) * $k / $n) }] $y]
  }
  return $points
}

# One strong buffer at the port feeds the eight trunks, so that the port's
# own net keeps its load: with the trunks' first buffers on it, the port's
# transition at the tree's first buffer was 107 ps at the slow corner
# (trial top-39a).
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] lane_trunk_root]
[$root_buffer findITerm A] connect $port_net
set root_net [odb::dbNet_create $block lane_trunk_root_net]
$root_net setSigType CLOCK
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr { $port_x + round(2.0 * $dbu) }] $port_y
$root_buffer setPlacementStatus PLACED
set port_net $root_net

set trunk_count 0
set ::lane_trunks [dict create]
foreach entry $::lane_clock_pins {
  lassign $entry name clock -
  if { [dict exists $::lane_trunks $name] } {
    continue
  }
  set lane [$block findInst $name]
  lassign [dict get $::lane_gates $name clk] clk_copy -
  lassign [$clk_copy getLocation] gate_x gate_y
  # Buffer points: along the spine, then one in each channel on the climb,
  # then along the pair's channel.
  set climb_x [expr { $gate_x < $notch_w ? $notch_climb_x : $gate_x }]
  set points [run_points $port_x $climb_x $spine_y $trunk_step]
  foreach channel_y [list $lower_y $upper_y] {
    if { $gate_y > $channel_y + $channel } {
      lappend points [list $climb_x $channel_y]
    }
  }
  if { $climb_x != $gate_x } {
    lappend points [list $climb_x $gate_y]
    lappend points {*}[run_points $climb_x $gate_x $gate_y $trunk_step]
  }
  set net $port_net
  set k 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_master lane_trunk_${name}_$k]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block lane_trunk_${name}_net_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    incr k
    incr trunk_count
  }
  foreach lane_pin {clk clk_div2} {
    lassign [dict get $::lane_gates $name $lane_pin] copy gated
    set gate_clock [$copy findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $net
    [$lane findITerm $lane_pin] connect $gated
  }
  dict set ::lane_trunks $name $net
  utl::info FLW 914 [format "%s: trunk of %d buffers from the clk port to its gate pair at %s, %s um" \
    $name $k [um $gate_x] [um $gate_y]]
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  lappend times [sta::time_sta_ui [dict get $corners slow]]
}
set top_target [expr { [slow_mean $times] - [dict get $lane_latency clk] }]
# The lanes' registers may stand no later than 600 ps at the slow corner
# once routed. The top's registers stood at 666.4 ps on the mean after the
# steps above (trial top-39a), so lanes aimed at them came to the same, and
# the aim is capped 40 ps short of the limit, for the route. The paths into
# the lanes had 99.9 ps of setup slack or more at placement (the bank
# select into lane B0; the window and the coefficients 150 ps or more).
set lane_register_cap 560.0
set lane_aim [expr { min($top_target, $lane_register_cap - [dict get $lane_latency clk]) }]

# Delay buffers at each pair's clock input bring the lane pins together.
# The step is measured on the first buffer of each lane.
for { set round 1 } { $round <= 3 } { incr round } {
  set arrivals [dict create]
  dict for {name net} $::lane_trunks {
    dict set arrivals $name [slow_arrival [get_pins $name/clk]]
  }
  set lane_target [tcl::mathfunc::max $lane_aim {*}[dict values $arrivals]]
  set added 0
  dict for {name arrival} $arrivals {
    set count [expr { int(($lane_target - $arrival) / $step) }]
    if { $count < 1 } {
      continue
    }
    set loads {}
    foreach lane_pin {clk clk_div2} {
      lassign [dict get $::lane_gates $name $lane_pin] copy -
      lappend loads [get_pins [$copy getName]/CLK]
    }
    for { set k 0 } { $k < $count } { incr k } {
      insert_buffer -buffer_cell $::delay_cell -load_pins $loads \
        -buffer_name lane_clock_delay -net_name lane_clock_delay_net
    }
    incr added $count
  }
  utl::info FLW 916 [format "round %d: lane clk pins from %.1f to %.1f ps at SS, aimed at %.1f ps (registers' mean less the lane's %.1f ps: %.1f, cap %.1f); %d delay buffers" \
    $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    $lane_target [dict get $lane_latency clk] $top_target [expr { $lane_register_cap - [dict get $lane_latency clk] }] $added]
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if { $added == 0 } {
    break
  }
}

# FAR REGISTERS
# Now and then a leaf net reaches a register that placement put far from the
# others, across a macro column: in run top-49 the leaf buffer of seven bank
# registers of lane A1 at column 1's west side drove u_coef3/word_a[114]
# 90 um south of them, and the route through that crowded channel took the
# net to 259 um, with a 399 ps edge at the register against the clock slew
# limit of 60 ps and a pulse width miss at SS. A chain of buffers cannot
# stand along such a way (run top-50's first tree: its middle buffers were
# legalized to the two ends, and the one wire left between them read 293 ps
# at FF). Registers more than 30 um from their leaf net's driver behind a
# load-enable gate get a copy of that gate beside them instead, with the
# gate's enable and test enable, clocked from the register tree near them at
# the net whose arrival at the slow corner comes closest to the gate's own.
set far_limit [expr { 30.0 * $dbu }]
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
# The tree builder's dummy loads (a cell whose outputs drive nothing) hang on
# leaf nets beside the registers; they do not make a net other than a leaf
# (run top-50: clkload291 kept u_coef3/word_a[98], 89 um from its driver,
# out of this step, and its clock edge read 303.6 ps at sign-off).
proc is_dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return [expr { ![[$inst getMaster] isBlock] }]
}
set register_pins [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set far_groups {}
foreach net [$block getNets] {
  if { [$net getFirstOutput] == "NULL" } {
    continue
  }
  lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
  set far {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [is_dummy_load [$iterm getInst]] } {
      continue
    }
    if { [$master isBlock] || ![string match *DF* [$master getName]] || ![dict exists $register_pins $key] } {
      set leaf 0
      break
    }
    lassign [pin_centre $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
      lappend far [list $iterm $x $y]
    }
  }
  if { $leaf && [llength $far] > 0 } {
    lappend far_groups [list $net $far]
  }
}
set far_gates 0
set far_left 0
foreach group $far_groups {
  lassign $group net far
  set gate [first_gate $net]
  set target [expr { $gate == "" ? "" : [slow_arrival [get_pins [$gate getName]/CLK]] }]
  if { $gate == "" || [is_unit_gate $gate] || $target == "" } {
    incr far_left
    continue
  }
  set centre_x [expr { round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]) }]
  set centre_y [expr { round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]) }]
  lassign [nearest_register [dict get $registers clk] $centre_x $centre_y] nearest -
  set tap [tap_near $nearest $target]
  set copy [odb::dbInst_create $block [$gate getMaster] far_gate_$far_gates]
  [$copy findITerm CLK] connect $tap
  [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
  set gated [odb::dbNet_create $block far_gate_net_$far_gates]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $gated
  }
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  utl::info FLW 923 [format "%d registers of %s more than 30 um from its driver: a copy of %s at %.1f, %.1f um, clocked from %s" \
    [llength $far] [$net getName] [$gate getName] [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }] [$tap getName]]
  incr far_gates
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 919 "[llength $far_groups] leaf nets had registers more than 30 um from their driver: $far_gates gate copies, $far_left left"

# The gate pairs' clock inputs reach back up the tree, and their enables and
# test enables come from the clock unit across the die: the long wires get
# buffers.
estimate_parasitics -placement
repair_clock_nets
repair_design_helper
detailed_placement
estimate_parasitics -placement

# The gate pairs are judged in the repair's sessions, one corner at a time
# (repair.tcl): with both corners loaded here, clk_div2 reads the slow
# corner's latency up to its gates at the fast corner too, and a mix of the
# two at the slow one.
top_arrivals 4_tree
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# REPAIR AFTER THE TREE
# Setup and hold are repaired after this session, in one session a corner
# and a mode (repair.tcl), because with both corners loaded the divided
# clocks read the other corner's latency up to their gates.
