# REPAIR AFTER THE TREE, ONE CORNER AND ONE MODE A SESSION
# With both corners loaded, OpenSTA gives a generated clock the slow corner's
# latency up to its source pin at the fast corner too. The divided clocks'
# gates then read about 220 ps late at FF: on top-24's tree, clk_div2 came
# out of its gate at 452 ps with both corners loaded and at 231 ps with the
# fast corner alone, and a clk to clk_div2 pair that misses hold by 71 ps in
# the first reading meets it by 73 ps in the second. The repair after the
# tree put up to 400 ps of delay cells on such paths, which then missed setup
# at SS (run top-24: the clock unit's stretch count into the compactor's
# output registers, -70 ps behind three delay cells of 398 ps), and it left
# the paths from the divided clocks into clk short at FF. Setup at SS reads
# wrong too: on top-28's tree after its repair, the worst path from clk into
# clk_div4 read -194.5 ps with both corners and -102.9 ps with SS alone.
# Sign-off reads one corner at a time, and so does each repair session here.
#
# REPAIR_STEP setup or hold; REPAIR_MODE func reads the flow's constraints
# (test mode and scan enable free), and shift the shift mode's, in which clk
# also clocks the ring domain through the clock mux and its copies. The
# flow's constraints stop clk there, so that only the shift sessions see the
# ring chain's shift paths (run top-24: -86.0 ps at SS).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(REPAIR_STEP)
set mode $::env(REPAIR_MODE)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 950 "the repair reads one corner a session, not '$corner'"
}
if { $step ni {balance design setup hold} } {
  utl::error FLW 956 "unknown repair step '$step'"
}

read_db $::env(REPAIR_IN)
set ::clock_tree_built 1
switch $mode {
  func { read_sdc $::env(TOP_SDC) }
  shift { read_sdc $::env(PROJECT_ROOT)/constraints/deveron_tr.shift.sdc }
  default { utl::error FLW 951 "unknown repair mode '$mode'" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc repair_state { when } {
  set block [ord::get_db_block]
  utl::info FLW 952 [format "%s %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d instances" \
    $::step $::mode $::corner $when [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [$block getInsts]]]
}
repair_state before

# LANE GATE PAIRS
# Each lane's clk_div2 pin against its clk pin, behind the lane's gate pair
# (clock.tcl), at this session's corner. On top-28's placement with the
# pairs (trial top-31) they stood 2 to 9 ps apart, clk_div2 the earlier, at
# SS and at FF.
if { $mode eq "func" } {
  if { [info commands ::clock_arrival::at_vertex] == "" } {
    source /opt/signoff/sdc.tcl
  }
  sta::worst_slack_cmd max
  set pair_worst 0.0
  foreach lane_pin [get_pins u_lane*/clk] {
    set lane [file dirname [get_full_name $lane_pin]]
    set times {}
    foreach pin [list $lane_pin [get_pins $lane/clk_div2]] {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {name time} $corners {
          lappend times [sta::time_sta_ui $time]
        }
      }
    }
    if { [llength $times] != 2 } {
      utl::error FLW 928 "$lane: its clock pins have [llength $times] arrivals, not one each"
    }
    set pair_worst [expr { max($pair_worst, abs([lindex $times 1] - [lindex $times 0])) }]
  }
  utl::info FLW 929 [format "%s: each lane's clk_div2 pin within %.1f ps of its clk pin" $corner $pair_worst]
}

# DIVIDED CLOCKS, ONE CORNER
# The tree's session (clock.tcl) pads each divided clock at its gate to
# clk's mean, but it reads both corners, and with both loaded the divided
# clocks' registers read about 100 ps earlier at SS than with the slow
# corner alone (trial top-41b: clk_div2 623.8 ps on the mean against 721.1
# to 731.5 ps, with clk's flops at 606.7 ps on the median), so they came
# out late. The balance step, at the slow corner alone and before any
# repair, takes delay buffers back from in front of the clock unit's
# divided-clock gates, or adds more, until each divided clock's mean
# stands within half a buffer of clk's.
if { $step eq "balance" } {
  source [file join [file dirname [info script]] arrivals.tcl]
  set block [ord::get_db_block]
  set delay_step 30.0
  proc clock_means { } {
    sta::worst_slack_cmd max
    set means [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
      set times {}
      dict for {pin corners} $pins {
        dict for {name time} $corners {
          lappend times [sta::time_sta_ui $time]
        }
      }
      dict set means $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
    return $means
  }
  set means [clock_means]
  foreach {clock gate_name} {clk_div2 u_clk.u_gate_div2.u_icg clk_div4 u_clk.u_gate_div4.u_icg} {
    set late [expr { [dict get $means $clock] - [dict get $means clk] }]
    set count [expr { int(abs($late) / $delay_step + 0.5) }]
    set gate [$block findInst $gate_name]
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match clock_balance* [[$driver getInst] getName]] } {
        break
      }
      lappend chain [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set changed 0
    if { $late > 0 && $count > 0 && [llength $chain] > 0 } {
      set names [lrange $chain 0 [expr { min($count, [llength $chain]) - 1 }]]
      remove_buffers {*}$names
      set changed [expr { -[llength $names] }]
    } elseif { $late < 0 && $count > 0 } {
      for { set k 0 } { $k < $count } { incr k } {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $gate_name/CLK] \
          -buffer_name clock_balance -net_name clock_balanced
      }
      set changed $count
    }
    utl::info FLW 960 [format "%s: mean %.1f ps at SS against clk's %.1f, %d delay buffers at its gate, changed by %d" \
      $clock [dict get $means $clock] [dict get $means clk] [llength $chain] $changed]
  }
  detailed_placement
  estimate_parasitics -placement
  set means [clock_means]
  utl::info FLW 961 [format "after: clk %.1f, clk_div2 %.1f, clk_div4 %.1f ps at SS on the mean" \
    [dict get $means clk] [dict get $means clk_div2] [dict get $means clk_div4]]
  repair_state after
  write_db $::env(REPAIR_OUT)
  exit
}

# LANE PINS
# The lanes' timing views give their input pins no slew limit and their
# library no default, so the design repair at placement did not see the
# nets into them: on run top-51's global route 949 lane input pins stood
# over 320 ps at SS, the synchronized reset into lanes A0 and B0 at 2.7 ns,
# window bits into lanes A1 and B1 at 2.1 ns, and scan_in[16]'s 190 um net
# into lane A2 had one BUFx2 (trial top-50a: -149.3 ps of setup at SS
# there). The design step, at SS before the setup step, repairs the design
# under the design's own slew bound, the gate library's default of 320 ps,
# which reaches the lane pins too. It runs here, on the placement's
# estimate, since after the global route each repeater routed again: there
# the same repair had not ended after 17 minutes (run top-51's first
# start), and after a first repair on the placement's estimate (1,732
# buffers in 820 nets, lane pins over the bound from 1,951 to 149 on the
# router's parasitics) the repair on the router's parasitics had not ended
# after 15 (its second start).
source [file join [file dirname [info script]] guard.tcl]
if { $step eq "design" } {
  set_max_transition 320 [current_design]
  utl::info FLW 924 "design: [lane_pins_over 320] lane input pins over 320 ps before the repair"
  repair_design
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 926 "design: [lane_pins_over 320] lane input pins over 320 ps after it"
  repair_state after
  write_db $::env(REPAIR_OUT)
  exit
}

# SETUP-CRITICAL NETS
# A hold session reads one corner, so at FF it does not see what a delay cell
# costs at SS. In run top-28 the last hold session put a delay cell of 111 ps
# at SS on the sample valid register's output, the start of the worst setup
# path at sign-off (-284.1 ps). Each setup session therefore writes the nets
# of the paths that end within REPAIR_SETUP_GUARD of failing at SS, and the
# hold sessions after it leave those nets alone (dont_touch for the session
# only): a hold miss behind such a net is mended further on, where the net
# has branched off the setup-critical path.
set guard_file [file join [file dirname $::env(REPAIR_OUT)] 4_2_setup_critical.txt]
# The guard was 80 ps while setup after the repair stood near -60 ps. With
# the divided clocks balanced at one corner (the balance step above) setup
# came to -0.6 ps, and the 1,388 nets within 80 ps of failing held the
# crossings from the divided clocks into clk, which the balance had made
# shorter: hold stayed at -56.0 ps at SS and -33.2 ps at FF
# (u_phase.loop_step[118], trial top-42). With 30 ps (trial top-42g) the
# repair ended at -7.8 ps of setup at SS and +10.0 ps of hold at FF.
set guard [expr { [info exists ::env(REPAIR_SETUP_GUARD)] ? $::env(REPAIR_SETUP_GUARD) : 30 }]
set guarded {}
if { $step eq "hold" && [file exists $guard_file] } {
  set guarded [read_setup_critical_nets $guard_file]
  # A scan input on such a net could not be mended at all: the clock unit's
  # reset register, early on the tree by design, fed the scan input of a
  # history register 150 ps later, and hold stayed at -70.5 ps at SS through
  # every session (trial top-39a). A scan input that misses hold there gets
  # a buffer of its own first, on a net that the session may mend.
  set scan_loads {}
  foreach net $guarded {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [string match */SI [get_full_name $pin]] } {
        lappend scan_loads $pin
      }
    }
  }
  set split 0
  if { [llength $scan_loads] > 0 } {
    foreach path [find_timing_paths -path_delay min -to $scan_loads -slack_max 10 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [lindex [[$path path] pins] 0]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name scan_split -net_name scan_split_net
      incr split
    }
  }
  if { $split > 0 } {
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 959 "hold: $split scan inputs on setup-critical nets get a buffer of their own"
  if { [llength $guarded] > 0 } {
    set_dont_touch $guarded
  }
  utl::info FLW 957 "hold: [llength $guarded] setup-critical nets left alone"
}

if { $step eq "setup" } {
  # Bounded, because a repair against a skewed tree stalls: top-16's and
  # top-19's setup repairs made no progress in 1,200 moves. Buffers are not
  # removed, so that a later setup pass leaves the hold buffers in place.
  repair_timing_helper -setup -skip_gate_cloning -skip_buffer_removal -max_iterations 1500
} elseif { $mode eq "func" } {
  # The function's endpoints are repaired first, and the scan inputs after
  # them with a bound of their own. With chains stitched across the tree's
  # branches the scan inputs took 1,625 buffers, most of them in the north
  # strip, whose overflow then spread over lane 5 (run top-22). Holding
  # scan_en at 0 does not take the scan inputs' checks out; a false path for
  # this pass alone does. Both repairs are bounded, since a repair against a
  # skewed tree stalls (run top-19: 8% of 3,561 endpoints' negative slack
  # taken back in 1,650 moves); at its bound the repair stops with an error
  # (RSZ-0060), and the flow goes on with the buffers it placed.
  set scan_inputs [get_pins */SI]
  set_false_path -hold -to $scan_inputs
  if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
    utl::warn FLW 953 "$corner: hold repair stopped at its bound: $message"
  }
  unset_path_exceptions -hold -to $scan_inputs
  detailed_placement
  estimate_parasitics -placement
  if { [catch { repair_timing_helper -hold -max_buffer_percent 2 } message] } {
    utl::warn FLW 954 "$corner: the scan inputs' hold repair stopped at its bound: $message"
  }
} else {
  # Shift runs at 10 ns, so only hold binds.
  if { [catch { repair_timing_helper -hold -max_buffer_percent 1 } message] } {
    utl::warn FLW 955 "$corner: the shift mode's hold repair stopped at its bound: $message"
  }
}
if { [llength $guarded] > 0 } {
  unset_dont_touch $guarded
}
detailed_placement
estimate_parasitics -placement
repair_state after

if { $step eq "setup" && $corner eq "slow" && $mode eq "func" } {
  lassign [setup_critical_nets $guard] path_count names
  write_setup_critical_nets $guard_file $names
  utl::info FLW 958 "setup: $path_count endpoints within $guard ps of failing, [llength $names] nets written to $guard_file"
}

write_db $::env(REPAIR_OUT)
