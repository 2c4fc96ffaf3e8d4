# ECO ON THE ROUTED TOP: DELAY CELLS AT HOLD ENDPOINTS, ONE CORNER A SESSION
# The flavour swaps (eco.tcl) leave the hold misses whose paths have no
# slower twin left or hold cells that setup guards. This ECO puts delay
# cells on the failing endpoint's own pin, so that no other load of the net
# is slowed, and routes the changed nets again.
#
# ECO_INSERT_STEP plan, at one corner and mode, finds each endpoint that
# misses hold by ECO_INSERT_MARGIN ps or more, puts ECO_INSERT_CELL cells on
# its pin one at a time until it meets that margin or ECO_INSERT_MAX cells
# stand there, and adds the count to ECO_INSERT_PLAN ("pin count corner
# mode" a line). The database is not written: the cells were only counted.
# ECO_INSERT_STEP apply, at SS in function, reads the database and the plan,
# and puts on each pin the largest count that a corner asked for, one cell
# at a time, taking back a cell that leaves the endpoint's setup slack under
# ECO_INSERT_SETUP_GUARD ps. It then places the new cells beside their pins
# without moving any other cell (below), routes the changed nets globally
# and in detail, places the fillers again and writes ECO_OUT.
# One corner a session, since with several corners loaded the divided
# clocks read the other corner's latency up to their gates (repair.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(ECO_INSERT_STEP)
set corner $::env(CORNERS)
set mode $::env(ECO_INSERT_MODE)
if { [llength $corner] != 1 } {
  utl::error FLW 976 "the insert ECO reads one corner a session, not '$corner'"
}
if { $step ni {plan apply} || $mode ni {func shift}
     || ($step eq "apply" && ($corner ne "slow" || $mode ne "func")) } {
  utl::error FLW 977 "the insert ECO has no step '$step' in mode '$mode' at '$corner'"
}

read_db $::env(ECO_IN)
# The apply step routes globally, on the lanes' routing view (groute.tcl),
# which it takes before the parasitics are read, so that the nets into the
# lanes keep theirs.
if { $step eq "apply" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PROJECT_ROOT)/flow/deveron_tr/groute.tcl
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/deveron_tr.$mode.sdc
set_propagated_clock [all_clocks]
set cell $::env(ECO_INSERT_CELL)
set margin $::env(ECO_INSERT_MARGIN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc insert_state { when } {
  utl::info FLW 978 [format "insert ECO %s %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d instances" \
    $::step $::mode $::corner $when [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [llength [$::block getInsts]]]
}
insert_state before

# The worst slack at a pin, in ps (1e9 where no path ends there).
proc pin_slack { name delay } {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $name] -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# One delay cell on a pin's net, beside the pin, driving that pin alone.
set inserted 0
set new_cells {}
proc insert_at { name } {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
  incr ::inserted
  insert_buffer -buffer_cell $::cell -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_hold_$::inserted -net_name eco_hold_net_$::inserted
  # The tool appends to the name given, so the cell is read back as the
  # pin's new driver.
  set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] ne $::cell } {
    utl::error FLW 969 "no ECO cell drives $name after the insertion"
  }
  lappend ::new_cells [[$driver getInst] getName]
  return [[$driver getInst] getName]
}

# A cell from insert_at, taken out again: its input net takes the pin back.
proc take_out { buffer } {
  set inst [$::block findInst $buffer]
  if { $inst == "NULL" } {
    utl::error FLW 979 "no ECO cell $buffer to take out"
  }
  remove_buffers [list $buffer]
  if { [$::block findInst $buffer] != "NULL" } {
    utl::error FLW 989 "ECO cell $buffer is still there after its removal"
  }
  set ::new_cells [lsearch -all -inline -exact -not $::new_cells $buffer]
}

if { $step eq "plan" } {
  set plan [open $::env(ECO_INSERT_PLAN) a]
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr { $margin - 1e-3 }] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  set planned 0
  set short 0
  foreach name $ends {
    set count 0
    while { [pin_slack $name min] < $margin && $count < $::env(ECO_INSERT_MAX) } {
      insert_at $name
      incr count
    }
    if { [pin_slack $name min] < $margin } {
      incr short
    }
    puts $plan "$name $count $corner $mode"
    incr planned $count
  }
  close $plan
  utl::info FLW 993 [format "plan %s %s: %d endpoints under %.1f ps of hold slack, %d cells, %d endpoints still under it" \
    $mode $corner [llength $ends] $margin $planned $short]
  insert_state "with the planned cells"
  exit
}

# APPLY
set counts [dict create]
set f [open $::env(ECO_INSERT_PLAN)]
foreach line [split [string trim [read $f]] "\n"] {
  if { [llength $line] != 4 || ![string is integer -strict [lindex $line 1]] } {
    utl::error FLW 994 "unreadable plan line '$line'"
  }
  lassign $line name count
  if { ![dict exists $counts $name] || [dict get $counts $name] < $count } {
    dict set counts $name $count
  }
}
close $f

remove_fillers
global_route -start_incremental

set guard $::env(ECO_INSERT_SETUP_GUARD)
set placed 0
set refused 0
dict for {name count} $counts {
  for { set k 0 } { $k < $count } { incr k } {
    set buffer [insert_at $name]
    if { [pin_slack $name max] < $guard } {
      take_out $buffer
      incr refused
      break
    }
    incr placed
  }
}
utl::info FLW 995 [format "apply: %d endpoints planned, %d cells placed, %d refused for setup under %.1f ps at SS" \
  [dict size $counts] $placed $refused $guard]

# PLACEMENT OF THE NEW CELLS
# The detailed placer, with every other cell held, placed none of them
# (DPL-0036 on all 274 of the first trial, and on a single cell), and left
# free it moved six routed cells for one new one. So each new cell takes the
# free sites nearest its pin in a row, with a free site on either side, so
# that its pins stand clear of its neighbours', and no other cell moves.
proc place_new_cells { } {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  set new {}
  set taken [dict create]
  set is_new [dict create]
  foreach name $::new_cells {
    lappend new [$block findInst $name]
    dict set is_new $name 1
  }
  foreach inst [$block getInsts] {
    if { [dict exists $is_new [$inst getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row y0 y1
      if { [$box yMin] < $y1 && [$box yMax] > $y0 } {
        dict lappend taken $y0 [list [$box xMin] [$box xMax]]
      }
    }
  }
  set moved_most 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new] {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row y0 y1 x0 x1 orient site
      set dy [expr { abs($y0 - $ty) }]
      if { $best ne "" && $dy >= [lindex $best 0] } {
        continue
      }
      set used [lsort -integer -index 0 [concat [list [list $x0 $x0]] \
        [expr { [dict exists $taken $y0] ? [dict get $taken $y0] : {} }] [list [list $x1 $x1]]]]
      set edge $x0
      foreach span $used {
        lassign $span s0 s1
        # The gap from edge to s0.
        set lo [expr { $edge + $site }]
        set hi [expr { $s0 - $site }]
        set x [expr { min(max($tx, $lo), $hi - $width) }]
        set x [expr { $x0 + (($x - $x0 + $site - 1) / $site) * $site }]
        if { $x >= $lo && $x + $width <= $hi && $x >= $x0 && $x + $width <= $x1 } {
          set cost [expr { abs($x - $tx) + $dy }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $x $y0 $orient]
          }
        }
        set edge [expr { max($edge, $s1) }]
      }
    }
    if { $best eq "" } {
      utl::error FLW 968 "no free sites for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr { $x + $width }]]
    set moved_most [expr { max($moved_most, $cost) }]
  }
  utl::info FLW 997 [format "%d new cells placed, the farthest %.1f um from its pin" \
    [llength $new] [expr { $moved_most / double([$block getDbUnitsPerMicron]) }]]
}
place_new_cells
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_5_eco_insert_placement.rpt
# The cells' nets are routed anew; every other wire stays.
set nets 0
foreach name $new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_insert_congestion.rpt
source $::env(PROJECT_ROOT)/flow/deveron_tr/groute_post.tcl
utl::info FLW 996 "apply: wires of $nets nets taken up for the detailed router"

set_thread_count $::env(NUM_CORES)
set args {}
append_env_var args OR_SEED -or_seed 1
append_env_var args OR_K -or_k 1
append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop on a pin that has no access point left, on a net that
# the ECO did not touch (DRT-1231); that net's wire is taken up as well and
# the route run again.
for { set round 1 } { 1 } { incr round } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_insert_drc.rpt -verbose 1 {*}$args } message]
  set said [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $round >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $said -> pin] } {
    utl::error FLW 998 "the ECO's detailed route stopped: $message"
  }
  # The database keeps the escapes of the instance's name.
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  set iterm NULL
  if { $inst != "NULL" } {
    set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
  }
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL" } {
    utl::error FLW 998 "the ECO's detailed route stopped at $pin, whose net has no wire to take up: $message"
  }
  utl::info FLW 999 "route $round stopped at $pin: its net [[$iterm getNet] getName] is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
insert_state after
write_db $::env(ECO_OUT)
