# ECO ON THE ROUTED TOP: FLAVOUR SWAPS, ONE STEP, CORNER AND MODE A SESSION
# A cell's RVT, LVT and SLVT twins have the same footprint and pins, so a
# swap between them needs no wire to change: the routed database stays
# routed, and only its GDS is written again. A repair that adds or moves
# cells needs the detailed router again, and on the lane (trial on the
# routed lane, 209 hold buffers) the router swept the whole block for two
# passes and then stopped on a pin without access (DRT-1231), 50 minutes at
# two threads; on the top a full pass takes about 25 minutes at twelve.
#
# ECO_STEP extract writes the routed database's parasitics (ECO_SPEF) in a
# session of its own, since the extraction drops the router's patches, which
# the database that the later steps write must keep. The swaps leave every
# wire in place, so each later step reads the same parasitics.
# ECO_STEP guard, at FF, writes the cells on paths within ECO_GUARD ps of
# failing hold (ECO_HOLD_GUARD_FILE, added to by each mode), so that the
# setup step, at SS alone, leaves them as they are.
# ECO_STEP setup, at SS, swaps cells on failing paths to faster twins, and
# writes the cells on paths within ECO_GUARD ps of failing setup
# (ECO_SETUP_GUARD_FILE).
# ECO_STEP hold swaps cells on paths that fail hold to slower twins: at FF it
# leaves the setup guard's cells alone, and at SS it checks setup there.
# Each step reads ECO_IN and writes ECO_OUT (the guard step writes no
# database). One corner a session, since with both corners loaded the
# divided clocks read the other corner's latency up to their gates
# (repair.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(ECO_STEP)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 970 "the ECO reads one corner a session, not '$corner'"
}
if { $step ni {extract guard setup hold} } {
  utl::error FLW 971 "unknown ECO step '$step'"
}

read_db $::env(ECO_IN)

if { $step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# The parasitics are read before the constraints, so that the port budgets
# count from the extracted tree, as in sign-off.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set guard $::env(ECO_GUARD)
set block [ord::get_db_block]

proc eco_state { when } {
  utl::info FLW 972 [format "ECO %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::step $::corner $when [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
eco_state before

# The cells on the data paths of the endpoints within LIMIT ps of failing
# (max for setup, min for hold).
proc path_cells { path } {
  set cells {}
  foreach pin [[$path path] pins] {
    if { [$pin is_top_level_port] } {
      continue
    }
    if { [get_property $pin is_register_clock] || [get_property $pin is_clock] } {
      break
    }
    if { [get_property $pin direction] eq "output" } {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return $cells
}
proc critical_cells { delay limit } {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach cell [path_cells $path] {
      dict set cells $cell 1
    }
  }
  return [dict keys $cells]
}
proc read_list { file } {
  if { ![file exists $file] } {
    return {}
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}
proc write_list { file names } {
  set stream [open $file w]
  puts $stream [join $names "\n"]
  close $stream
}

if { $step eq "guard" } {
  set cells [lsort -unique [concat [read_list $::env(ECO_HOLD_GUARD_FILE)] [critical_cells min $guard]]]
  write_list $::env(ECO_HOLD_GUARD_FILE) $cells
  utl::info FLW 973 "guard: [llength $cells] cells within $guard ps of failing hold so far"
  exit
}

# TWINS
# Faster: RVT to LVT to SLVT; slower the other way.
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
proc twin { cell direction } {
  set master [get_property [get_cells $cell] ref_name]
  set index -1
  foreach flavour $::flavours {
    if { [string match *$flavour $master] } {
      set index [lsearch $::flavours $flavour]
      set tag $flavour
    }
  }
  if { $index < 0 } {
    return ""
  }
  set next [expr { $index + $direction }]
  if { $next < 0 || $next >= [llength $::flavours] } {
    return ""
  }
  set name [string range $master 0 end-[string length $tag]][lindex $::flavours $next]
  if { [get_lib_cells -quiet */$name] eq "" } {
    return ""
  }
  return $name
}
proc is_locked { cell } {
  set inst [[ord::get_db_block] findInst $cell]
  return [expr { $inst == "NULL" || [[$inst getMaster] isBlock]
                 || [string match *ICG* [[$inst getMaster] getName]] }]
}
proc worst_through { cell delay } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $delay -through $pin -endpoint_path_count 1] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path slack]]) }]
    }
  }
  return $worst
}

# ENDPOINTS
# A change to the netlist leaves earlier paths behind, so each endpoint is
# named first, and its path found again after every swap.
proc failing_endpoints { delay } {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path pin]]
  }
  return $names
}
# The worst path's slack to the endpoint and its cells, nearest first.
proc endpoint_path { name delay } {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports $name]
  }
  set paths [find_timing_paths -path_delay $delay -to $object -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return [list 1e9 {}]
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [path_cells $path]]
}

set swaps 0
set kept [dict create]
if { $step eq "setup" } {
  foreach cell [read_list $::env(ECO_HOLD_GUARD_FILE)] {
    dict set kept $cell 1
  }
  set direction 1
} else {
  if { $corner ne "slow" } {
    foreach cell [read_list $::env(ECO_SETUP_GUARD_FILE)] {
      dict set kept $cell 1
    }
  }
  set direction -1
}
set delay [expr { $step eq "setup" ? "max" : "min" }]
set endpoints [failing_endpoints $delay]
set refused 0
set left 0
# Each failing endpoint in turn, worst first: the cell nearest the endpoint
# that may still change goes one flavour faster (setup) or slower (hold),
# until the endpoint meets its check or no cell on its path may change. At
# SS a hold swap that makes a path through the cell fail setup is taken back.
foreach end $endpoints {
  set tried [dict create]
  while { 1 } {
    lassign [endpoint_path $end $delay] slack cells
    if { $slack >= 0 } {
      break
    }
    set cell ""
    foreach candidate $cells {
      if { ![dict exists $kept $candidate] && ![dict exists $tried $candidate]
           && ![is_locked $candidate] && [twin $candidate $direction] ne "" } {
        set cell $candidate
        break
      }
    }
    if { $cell eq "" } {
      incr left
      break
    }
    set master [get_property [get_cells $cell] ref_name]
    replace_cell $cell [twin $cell $direction]
    if { $step eq "hold" && $corner eq "slow" && [worst_through $cell max] < 0 } {
      replace_cell $cell $master
      dict set tried $cell 1
      incr refused
      continue
    }
    incr swaps
  }
}
utl::info FLW 974 [format "%s: %d endpoints failing, %d swaps %s, %d refused for setup, %d endpoints left failing" \
  $step [llength $endpoints] $swaps [expr { $direction > 0 ? "to faster twins" : "to slower twins" }] \
  $refused $left]
eco_state after
if { $step eq "setup" } {
  set cells [critical_cells max $guard]
  write_list $::env(ECO_SETUP_GUARD_FILE) $cells
  utl::info FLW 975 "setup: [llength $cells] cells within $guard ps of failing setup"
}

write_db $::env(ECO_OUT)
