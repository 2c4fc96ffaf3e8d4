set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
set misses {}

proc say {line} {
  puts $::report $line
  flush $::report
  puts $line
}

proc miss {text} {
  lappend ::misses $text
  say "MISS $text"
}

proc finish {} {
  say ""
  if {[llength $::misses]} {
    say "RESULT FAIL [llength $::misses] missed"
    close $::report
    exit 1
  }
  say "RESULT PASS"
  close $::report
  exit 0
}

say "FLAT TIMING $design $mode $corner"

# LIBRARIES
# The RVT sequential library is the mended copy, without the condition on the
# clock gate's falling arc, as in the top's flow configuration.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $group $flavour $corner]
  }
  if {$flavour eq "RVT"} {
    read_liberty $::env(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  } else {
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
}
read_liberty $::env(FLAT_RAM_LIB)

# NETLISTS
say "netlist $design $::env(FLAT_NETLIST)"
read_verilog $::env(FLAT_NETLIST)
if {$design eq "deveron_tr"} {
  say "netlist deveron_lane $::env(FLAT_LANE_NETLIST)"
  read_verilog $::env(FLAT_LANE_NETLIST)
}
link_design $design

set lanes {}
if {$design eq "deveron_tr"} {
  set lanes [lsort [lmap lane [get_cells -filter "ref_name == deveron_lane" *] {get_full_name $lane}]]
  say "lanes [llength $lanes]"
  if {[llength $lanes] != 8} {
    miss "lanes: [llength $lanes] instances of deveron_lane, 8 expected"
  }
}

# PARASITICS
# Without a level's SPEF its wires count as no load and no delay, so every
# figure is then an estimate. The lane's is read once for each instance.
set estimate 0
if {$::env(FLAT_SPEF) ne ""} {
  say "parasitics $design $::env(FLAT_SPEF)"
  read_spef $::env(FLAT_SPEF)
} else {
  say "parasitics $design none"
  set estimate 1
}
if {[llength $lanes]} {
  if {$::env(FLAT_LANE_SPEF) ne ""} {
    say "parasitics deveron_lane $::env(FLAT_LANE_SPEF)"
    foreach lane $lanes {
      read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
  } else {
    say "parasitics deveron_lane none"
    set estimate 1
  }
}

# CONSTRAINTS
# The budgets count from the mean arrival of the built tree, so the clocks are
# propagated while the SDC is read. A top without its tree is timed with ideal
# clocks, as at placement, and then nothing of the tree can be measured.
set ideal $::env(FLAT_IDEAL)
set clock_tree_built [expr {!$ideal}]
say "constraints $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
if {$ideal} {
  say "ESTIMATE ideal clocks"
  miss "clock tree: not measured with ideal clocks"
} else {
  set_propagated_clock [all_clocks]
}

# DAMAGE
# For the check that must fail. OpenSTA's name for set_annotated_delay is
# set_assigned_delay.
foreach {pattern delay} $::env(FLAT_DELAY) {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    miss "damage: no pin matches $pattern"
  }
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin $delay
    say "damage [get_full_name $pin] delayed by $delay ps on its net"
  }
}

# ANNOTATION
# Drivers that the SPEF did not reach are counted only where it was read, and
# only where they drive something: the tree's dummy loads and spare tie cells
# have no net in it. A driver that is only partly annotated fails too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
    dict set unannotated $kind {}
  } elseif {[info exists kind] && [regexp {^\s+(\S+)$} $line -> driver]} {
    dict lappend unannotated $kind $driver
  } else {
    miss "annotation: unparsed report line: $line"
  }
}
if {[lsort [dict keys $unannotated]] ne {{partially unannotated} unannotated}} {
  miss "annotation: unparsed report"
} elseif {$estimate} {
  say "ESTIMATE [llength [dict get $unannotated unannotated]] drivers without parasitics,\
    wires counted as ideal"
} else {
  set loaded {}
  foreach driver [dict get $unannotated unannotated] {
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    if {![llength $pin] || ($net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend loaded $driver
    }
  }
  set partial [dict get $unannotated {partially unannotated}]
  say "annotation [llength [dict get $unannotated unannotated]] drivers without parasitics,\
    [llength $loaded] of them with a load, [llength $partial] partly annotated"
  if {[llength $loaded]} {
    miss "annotation: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  }
  if {[llength $partial]} {
    miss "annotation: [llength $partial] drivers partly annotated, first [lindex $partial 0]"
  }
}

# CLOCK PAIRS
# Launch clock, capture clock and the checks that must find paths. The ring
# crossings are bounded by a maximum delay and have no hold check.
set expected [dict create \
  "deveron_tr func" {{clk clk {setup hold}} {clk clk_div2 {setup hold}} \
    {clk_div2 clk_div2 {setup hold}} {clk clk_div4 {setup hold}} {clk_div4 clk {setup hold}} \
    {clk_div4 clk_div4 {setup hold}} {ring_clk ring_clk {setup hold}} {ring_clk clk setup} \
    {clk ring_clk setup}} \
  "deveron_tr shift" {{clk clk {setup hold}}} \
  "deveron_lane func" {{clk clk {setup hold}} {clk clk_div2 {setup hold}} \
    {clk_div2 clk_div2 {setup hold}}} \
  "deveron_lane shift" {{clk clk {setup hold}}}]

say ""
say "SLACK"
say [format "%-6s %-9s %-9s %9s %9s  %s" check launch capture endpoints worst_ps "startpoint endpoint"]
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set found {}
foreach check {setup hold} {
  foreach launch $clocks {
    foreach capture $clocks {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
        -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      set endpoints {}
      foreach end $ends {
        dict set endpoints [get_full_name [get_property $end endpoint]] 1
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      say [format "%-6s %-9s %-9s %9d %9.1f  %s %s" $check $launch $capture [dict size $endpoints] \
        $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      dict set found "$check $launch $capture" 1
      if {$slack < 0} {
        miss "$check $launch -> $capture: worst slack [format %.1f $slack] ps"
      }
    }
  }
}
foreach pair [dict get $expected "$design $mode"] {
  lassign $pair launch capture checks
  foreach check $checks {
    if {![dict exists $found "$check $launch $capture"]} {
      miss "$check $launch -> $capture: no path"
    }
  }
}

if {$ideal} {
  finish
}

# REGISTERS
# The late arrival of the active clock edge at each register's clock pin,
# from the clock's edge at its source. Clock gates and macros are left out.
proc active_edge {pin} {
  set cell [get_property [$pin instance] ref_name]
  if {![info exists ::active_edges($cell)]} {
    set ::active_edges($cell) ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set ::active_edges($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $::active_edges($cell)
}

proc clock_arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [sta::time_sta_ui [expr {[$path arrival] - $time}]]
    if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
      dict set found $clock $arrival
    }
  }
  $paths finish
  return $found
}

# In shift every register is on clk, and each keeps the domain it has in
# function, from the map that the function session of the corner wrote.
if {$mode eq "func"} {
  say "domains written to $::env(FLAT_DOMAINS)"
  set domain_file [open $::env(FLAT_DOMAINS) w]
} else {
  say "domains read from $::env(FLAT_DOMAINS)"
  set domain_of {}
  set domain_file [open $::env(FLAT_DOMAINS)]
  while {[gets $domain_file line] >= 0} {
    dict set domain_of {*}$line
  }
  close $domain_file
}

set registers {}
set unclocked {}
set ambiguous {}
set unmapped {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate] || [get_property $inst is_memory]
      || [get_property $inst is_macro]} continue
  set name [get_full_name $inst]
  set edge [active_edge $pin]
  set arrivals [expr {$edge eq "" ? {} : [clock_arrivals $pin $edge]}]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  if {[dict size $arrivals] > 1} {
    lappend ambiguous "$name ([dict keys $arrivals])"
  }
  set arrival [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$mode eq "func"} {
    set domain [lindex [dict keys $arrivals] 0]
    puts $domain_file [list $name $domain]
  } elseif {[dict exists $domain_of $name]} {
    set domain [dict get $domain_of $name]
  } else {
    lappend unmapped $name
    continue
  }
  set lane ""
  regexp {^(u_lane\d+)/} $name -> lane
  if {$design eq "deveron_lane"} {
    set lane $design
  }
  dict set registers $name [list $domain $arrival $lane $pin]
}
if {$mode eq "func"} {
  close $domain_file
}

say ""
say "REGISTERS [dict size $registers]"
if {[llength $unclocked]} {
  miss "registers: [llength $unclocked] without a clock, first [lindex $unclocked 0]"
}
if {[llength $ambiguous]} {
  miss "registers: [llength $ambiguous] with several clocks, first [lindex $ambiguous 0]"
}
if {[llength $unmapped]} {
  miss "registers: [llength $unmapped] not in the function session's map, first [lindex $unmapped 0]"
}

# INSERTION DELAY
# At the lane flops, against the targets in the design plan (section Clocks,
# Trees). No lane flop is on clk_div4, so its row counts the top's registers.
set limits [dict create clk $::env(FLAT_INSERTION_CLK) clk_div2 $::env(FLAT_INSERTION_DIVIDED)]
if {$design eq "deveron_tr"} {
  dict set limits clk_div4 $::env(FLAT_INSERTION_DIVIDED)
}
set by_domain {}
set lane_flops {}
dict for {name facts} $registers {
  lassign $facts domain arrival lane
  dict lappend by_domain $domain [list $arrival $name]
  if {$lane ne ""} {
    dict lappend lane_flops $domain $arrival
  }
}

say ""
say "INSERTION"
say [format "%-9s %-6s %9s %8s %8s %8s %8s  %s" domain flops count min_ps mean_ps max_ps limit_ps result]
dict for {domain limit} $limits {
  if {[dict exists $lane_flops $domain]} {
    set where lanes
    set times [dict get $lane_flops $domain]
  } elseif {[dict exists $by_domain $domain]} {
    set where top
    set times [lmap entry [dict get $by_domain $domain] {lindex $entry 0}]
  } else {
    miss "insertion $domain: no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set result [expr {$high <= $limit ? "pass" : "fail"}]
  say [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f  %s" $domain $where [llength $times] \
    $low $mean $high $limit $result]
  if {$result eq "fail"} {
    miss "insertion $domain: [format %.1f $high] ps at the latest flop of the $where, limit $limit ps"
  }
}

# DOMAIN SKEW
set skew_limit $::env(FLAT_SKEW)
say ""
say "DOMAIN SKEW"
say [format "%-9s %9s %8s %8s %8s %8s  %-6s %s" domain registers min_ps max_ps skew_ps limit_ps result \
  "earliest latest"]
dict for {domain entries} $by_domain {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] low earliest
  lassign [lindex $entries end] high latest
  set skew [expr {$high - $low}]
  set result [expr {$skew <= $skew_limit ? "pass" : "fail"}]
  say [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f  %-6s %s %s" $domain [llength $entries] $low $high \
    $skew $skew_limit $result $earliest $latest]
  if {$result eq "fail"} {
    miss "skew within $domain: [format %.1f $skew] ps, limit $skew_limit ps"
  }
}

# CROSSING SKEW
# Every pair of a launch and a capture register between clk and a divided
# clock, found from the divided clocks' registers through their fanin and
# fanout. Only data pins that are timed count. The skew is the capture
# arrival less the launch arrival.
proc timed {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# With a watch pattern, the pairs that have a register matching it are also
# kept apart, so that a change to those registers shows even where other
# pairs are worse.
set crossings {}
set watched {}
set watch $::env(FLAT_WATCH)
proc add_pair {table key skew launch capture} {
  upvar #0 $table pairs
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $skew $skew $skew $launch $capture]
  }
  lassign [dict get $pairs $key] count low high worst worst_launch worst_capture
  if {abs($skew) > abs($worst)} {
    lassign [list $skew $launch $capture] worst worst_launch worst_capture
  }
  dict set pairs $key [list [incr count] [expr {min($low, $skew)}] [expr {max($high, $skew)}] \
    $worst $worst_launch $worst_capture]
}
proc pair {launch capture} {
  lassign [dict get $::registers $launch] from launch_arrival
  lassign [dict get $::registers $capture] to capture_arrival
  set key "$from $to"
  set skew [expr {$capture_arrival - $launch_arrival}]
  add_pair ::crossings $key $skew $launch $capture
  if {$::watch ne "" && ([string match $::watch $launch] || [string match $::watch $capture])} {
    add_pair ::watched $key $skew $launch $capture
  }
}

dict for {name facts} $registers {
  lassign $facts domain arrival lane pin
  if {$domain ni {clk_div2 clk_div4}} continue
  set inst [$pin instance]

  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {$input ne $pin && [timed $input]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[$start is_top_level_port]} continue
      set launch [get_full_name [$start instance]]
      if {[dict exists $registers $launch] && [lindex [dict get $registers $launch] 0] eq "clk"} {
        pair $launch $name
      }
    }
  }

  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[$end is_top_level_port] || ![timed $end]} continue
    set capture [get_full_name [$end instance]]
    if {[dict exists $registers $capture] && [lindex [dict get $registers $capture] 0] eq "clk"} {
      pair $name $capture
    }
  }
}

set expected_crossings [dict create \
  deveron_tr {{clk clk_div2} {clk clk_div4} {clk_div4 clk}} \
  deveron_lane {{clk clk_div2}}]
say ""
say "CROSSING SKEW"
say [format "%-9s %-9s %9s %8s %8s %8s %8s  %-6s %s" launch capture pairs min_ps max_ps worst_ps limit_ps \
  result "launch_register capture_register"]
foreach key [lsort [dict keys $crossings]] {
  lassign [dict get $crossings $key] count low high worst worst_launch worst_capture
  set result [expr {abs($worst) <= $skew_limit ? "pass" : "fail"}]
  say [format "%-9s %-9s %9d %8.1f %8.1f %8.1f %8.1f  %-6s %s %s" {*}$key $count $low $high $worst \
    $skew_limit $result $worst_launch $worst_capture]
  if {$result eq "fail"} {
    miss "skew [join $key { -> }]: [format %+.1f $worst] ps from $worst_launch to $worst_capture, limit $skew_limit ps"
  }
}
foreach key [dict get $expected_crossings $design] {
  if {![dict exists $crossings $key]} {
    miss "skew [join $key { -> }]: no register pair"
  }
}

if {$watch ne ""} {
  say ""
  say "WATCHED CROSSING SKEW $watch"
  say [format "%-9s %-9s %9s %8s %8s %8s %8s  %-6s %s" launch capture pairs min_ps max_ps worst_ps \
    limit_ps result "launch_register capture_register"]
  if {![dict size $watched]} {
    miss "watch: no crossing pair has a register matching $watch"
  }
  foreach key [lsort [dict keys $watched]] {
    lassign [dict get $watched $key] count low high worst worst_launch worst_capture
    set result [expr {abs($worst) <= $skew_limit ? "pass" : "fail"}]
    say [format "%-9s %-9s %9d %8.1f %8.1f %8.1f %8.1f  %-6s %s %s" {*}$key $count $low $high $worst \
      $skew_limit $result $worst_launch $worst_capture]
    if {$result eq "fail"} {
      miss "watched skew [join $key { -> }]: [format %+.1f $worst] ps from $worst_launch to $worst_capture, limit $skew_limit ps"
    }
  }
}

finish
