# Setup and hold per corner, and clock arrivals at the top's registers, the
# lanes' clock pins and the macros' clock pins, in the log and in
# REPORTS_DIR/top_STAGE.rpt.
proc top_arrivals { stage } {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-5s setup WNS %7.1f  TNS %11.1f  hold WNS %6.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }

  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times [list registers $clock $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach pin [get_pins -quiet {u_lane*/clk u_lane*/clk_div2 u_coef*/*/clk}] {
    set kind [expr { [string match u_lane* [get_full_name $pin]] ? "lane pins" : "macro pins" }]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict lappend times [list $kind $clock $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    lappend lines [format "%-10s %-8s %-5s %6d  arrival %6.1f to %6.1f, mean %6.1f ps" {*}$key \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }

  set report [open $::env(REPORTS_DIR)/top_$stage.rpt w]
  foreach line $lines {
    puts "top $stage: $line"
    puts $report $line
  }
  close $report
}
