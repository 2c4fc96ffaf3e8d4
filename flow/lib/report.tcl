# Setup and hold at each corner, and the tree's latency at the registers, in
# the stage's log and in REPORTS_DIR/lane_STAGE.rpt. The latencies are
# signoff's measure: each register's active edge, midway between early and
# late, clock gates left out. Port skew is the furthest that a register on a
# port path lies from its clock's mean.
proc lane_report {stage} {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend lines [format "%-5s setup WNS %7.1f  TNS %9.1f  hold WNS %6.1f ps" \
      $name $setup $tns $hold]
  }

  set at_ports {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    dict set at_ports [get_full_name [$pin instance]] 1
  }

  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    set times {}
    set port_times {}
    dict for {pin corners} $pins {
      set at_port [dict exists $at_ports [get_full_name [$pin instance]]]
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
        if {$at_port} {
          dict lappend port_times $corner [sta::time_sta_ui $time]
        }
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_skew 0.0
      if {[dict exists $port_times $corner]} {
        foreach value [dict get $port_times $corner] {
          set port_skew [expr {max($port_skew, abs($value - $mean))}]
        }
      }
      lappend lines [format "%-8s %-5s %5d registers  latency %6.1f to %6.1f, mean %6.1f, skew %5.1f, port skew %5.1f ps" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] $port_skew]
    }
  }

  set report [open $::env(REPORTS_DIR)/lane_$stage.rpt w]
  foreach line $lines {
    puts "lane $stage: $line"
    puts $report $line
  }
  close $report
}
