# REPAIR AFTER THE GLOBAL ROUTE, ONE STEP AND ONE CORNER A SESSION
# The repair after the tree times the placement's estimate, which takes a
# net straight from pin to pin. Routed globally, the nets from the hub to
# the far lanes run longer: on trial top-41b's global route, with the
# router's parasitics, the clk_div2 enable into lane 7's gate pair missed
# setup by 214.9 ps, the synchronized reset into lanes 5 and 2 by 199.1 and
# 178.2 ps, and the divided clocks' paths into the frame detector by up to
# 184.8 ps (TNS -18,011.7 ps at SS). This session times the global route's
# parasitics with the flow's constraints at SS alone (repair.tcl says why
# one corner), repairs setup, legalizes, and routes the changed nets again
# in an incremental global route, on the lanes' routing view (groute.tcl).
# On that route it took 2 minutes: WNS -105.0 ps, TNS -1,686.8 ps, the worst
# paths now in the compactor's drop count; hold at SS moved from -41.1 to
# -40.8 ps.
# GRT_REPAIR_STEP setup does that, at SS alone. GRT_REPAIR_STEP hold, at one
# corner, repairs hold the same way, and leaves alone the nets whose driver
# the last setup step found under GRT_REPAIR_GUARD ps of setup slack at SS
# (GRT_REPAIR_GUARD_FILE; guard.tcl says why every net and not only the
# worst path's), and the nets shared by two or more macros' inputs.
# GRT_REPAIR_MODE, func unless set, picks the constraints: func the flow's,
# shift the shift mode's (hold only).
# The sessions and their order are the Makefile's (top-grt-repair).
# GRT_REPAIR_IN is the database read, GRT_REPAIR_OUT this session's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(GRT_REPAIR_STEP)
set corner $::env(CORNERS)
set mode func
if { [info exists ::env(GRT_REPAIR_MODE)] } {
  set mode $::env(GRT_REPAIR_MODE)
}
if { $step ni {setup hold} } {
  utl::error FLW 983 "unknown step '$step' after the global route"
}
if { $mode ni {func shift} || ($step eq "setup" && $mode ne "func") } {
  utl::error FLW 987 "the $step repair after the global route has no mode '$mode'"
}
if { [llength $corner] != 1 || ($step eq "setup" && $corner ne "slow") } {
  utl::error FLW 980 "the $step repair after the global route cannot read '$corner'"
}
read_db $::env(GRT_REPAIR_IN)
if { ![grt::have_routes] } {
  utl::error FLW 981 "$::env(GRT_REPAIR_IN) holds no global route"
}
set ::clock_tree_built 1
if { $mode eq "func" } {
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/deveron_tr.shift.sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The lanes' routing view, the layer adjustments and the closing flag of
# the global route.
source $::env(PROJECT_ROOT)/flow/deveron_tr/groute.tcl
source $::env(PROJECT_ROOT)/flow/deveron_tr/guard.tcl

proc grt_repair_state { when } {
  utl::info FLW 982 [format "after the global route, %s %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew and %d capacitance violators, %d instances" \
    $::step $::mode $::corner $when [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
}
estimate_parasitics -global_routing
grt_repair_state "before the repair"

set guard_file $::env(GRT_REPAIR_GUARD_FILE)
set guarded {}
if { $step eq "hold" } {
  set guarded [read_setup_critical_nets $guard_file]
  if { [llength $guarded] > 0 } {
    set_dont_touch $guarded
  }
  utl::info FLW 984 "hold: [llength $guarded] setup-critical nets left alone"
  set shared [shared_macro_nets]
  foreach net $shared {
    $net setDoNotTouch 1
  }
  utl::info FLW 992 "hold: [llength $shared] nets shared by two or more macros left alone"
}

global_route -start_incremental
if { $step eq "setup" } {
  # No design repair runs here. On the router's parasitics it legalized
  # the whole die and routed again after each repeater: with a 20% slew
  # margin, or fanout bounded at 64, it had not ended after 8 to 60 minutes
  # (run top-50's starts), and on run top-51's route, after the lane pins'
  # step (repair.tcl) had added 1,692 buffers, it had legalized 21 times in
  # 11 minutes when it was stopped, with 380 pins over the slew limit at SS
  # (592 on the same tree without that step). The window's bits into the
  # lanes, whose INVx2 drivers it had served (trial top-42g: 703 pins to
  # 204), are now buffered by that step. The lane pins still over the bound
  # on the router's parasitics are counted.
  utl::info FLW 927 "lane pins: [lane_pins_over 320] lane input pins over 320 ps on the router's parasitics"
  # Bounded like the setup sessions after the tree (repair.tcl); buffers
  # are not removed, so that the hold buffers stay.
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -max_iterations 1500
} else {
  # At FF with a small margin: run top-49's hold sessions left +0.4 ps at FF
  # on the router's parasitics, and the detailed route's read -40.5 ps on 187
  # endpoints, most of them within 16 ps. On that route 1,528 endpoints stood
  # within 15 ps at FF, more than the session's bound of buffers. At SS
  # without one, since each buffer there costs setup at the same corner.
  set margin [expr { $corner eq "fast" ? $::env(GRT_REPAIR_HOLD_MARGIN) : 0 }]
  # The crossings from clk into the divided clocks read worse at TT than at
  # SS, since the divided clocks' gates and trees stand apart from clk's:
  # run top-51's sign-off read u_set.epoch into u_det/epoch_seen (clk to
  # clk_div4) at -1.0 ps at SS and -22.4 ps at TT, and the two hold misses
  # at SS were both such crossings. No session reads TT, so at SS these
  # pairs are repaired to GRT_REPAIR_CROSSING_MARGIN ps more than the
  # constraints' 10 ps of hold uncertainty. That covers the corners'
  # difference, not the detailed route's: on top-51's global route the same
  # path read +37.5 ps at SS.
  if { $corner eq "slow" && $mode eq "func" } {
    set_clock_uncertainty -hold [expr { 10.0 + $::env(GRT_REPAIR_CROSSING_MARGIN) }] \
      -from [get_clocks clk] -to [get_clocks {clk_div2 clk_div4}]
  }
  if { [catch { repair_timing -hold -hold_margin $margin -max_buffer_percent 1 } message] } {
    utl::warn FLW 985 "$mode $corner: hold repair stopped at its bound: $message"
  }
}

# RESETS IN SHIFT
# In the shift mode ring_rst_n reaches the ring synchronizer's reset pins
# with no delay outside against the clk mean, and that synchronizer's clock
# comes through the ring clock mux's tree, whose copies at the hub and in
# the north strip are balanced through the crowded column 1: run top-49's
# shift session met removal there on the router's parasitics, and the
# detailed route, which took one of that tree's nets from 87 to 262 um,
# left it at -78.1 ps at FF. Delay cells on the port's net to the
# synchronizer bring removal there to GRT_REPAIR_RESET_MARGIN ps at FF
# (run top-50: met at sign-off). ring_rst_n's functional bound counts from
# the ring clock's mean, and held there with the delay cells (run top-50).
# rst_n's bound counts from the clk mean, and its window is narrow: run
# top-52 missed removal at its synchronizer by 23.8 ps at FF with recovery at
# SS 87.9 ps over, and one HB4xp67 delay cell had taken recovery to
# -152.6 ps at SS (run top-50). It takes BUFx2 cells, one at a time, until
# removal at FF is GRT_REPAIR_RST_MARGIN ps over; each costs about twice its
# FF delay at SS.
proc reset_delay { port sync_pattern margin cell } {
  set sync_pins [get_pins -quiet $sync_pattern]
  if { [llength $sync_pins] != 2 } {
    utl::error FLW 990 "the synchronizer behind $port has [llength $sync_pins] reset pins, expected 2"
  }
  set buffers 0
  for { set round 0 } { $round < 8 } { incr round } {
    set short [dict create]
    foreach path [find_timing_paths -from [get_ports $port] -to $sync_pins -path_delay min \
                    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [$path pin]]
      dict lappend short [[$iterm getNet] getName] [$path pin]
    }
    if { [dict size $short] == 0 } {
      break
    }
    dict for {net pins} $short {
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name reset_delay -net_name reset_delay_net
      incr buffers
    }
  }
  set worst [lindex [find_timing_paths -from [get_ports $port] -path_delay min -to $sync_pins] 0]
  if { $worst == "" } {
    utl::error FLW 991 "no path from $port to its synchronizer's reset pins"
  }
  utl::info FLW 988 [format "%s: %d delay cells, removal at its synchronizer %.1f ps, aimed at %.1f ps" \
    $port $buffers [sta::time_sta_ui [$worst slack]] $margin]
}
if { $step eq "hold" && $mode eq "shift" } {
  reset_delay ring_rst_n {u_clk.u_ring_rst_sync.*/RESETN} $::env(GRT_REPAIR_RESET_MARGIN) HB4xp67_ASAP7_75t_R
  reset_delay rst_n {u_clk.u_rst_sync.*/RESETN} $::env(GRT_REPAIR_RST_MARGIN) BUFx2_ASAP7_75t_R
}

if { [llength $guarded] > 0 } {
  unset_dont_touch $guarded
}
if { $step eq "hold" } {
  foreach net $shared {
    $net setDoNotTouch 0
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_repair_congestion.rpt
estimate_parasitics -global_routing
grt_repair_state "after the repair"

if { $step eq "setup" } {
  set guard $::env(GRT_REPAIR_GUARD)
  lassign [setup_guarded_nets $guard] path_count names
  write_setup_critical_nets $guard_file $names
  utl::info FLW 986 "setup: $path_count endpoints within $guard ps of failing, [llength $names] nets under $guard ps written to $guard_file"
}

# The lanes go back on their abstract, and the guides are written for the
# detailed router.
source $::env(PROJECT_ROOT)/flow/deveron_tr/groute_post.tcl
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(GRT_REPAIR_OUT)
