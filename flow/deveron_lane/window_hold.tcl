# The window and offset inputs go straight from the pins to their registers,
# and their budgets leave them a narrow window: at the fast corner they need
# 9 to 19 ps more for hold, while at the slow corner their setup has 50 to
# 70 ps to spare. The repair finds no cell for them under its hold margin.
# Each gets an LVT delay cell here instead, which slows down less at the slow
# corner (1.8 times its fast delay, against 2.0 for RVT): HB1 first, then the
# next size up while its hold is short, as long as setup keeps its floor.
set ::window_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc corner_slack {pin corner side} {
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc window_pins {} {
  return [get_pins -of_objects [get_cells {window_q* offset_q*}] -filter "name==D"]
}

proc hold_slack {pin} {
  return [expr {min([corner_slack $pin fast min], [corner_slack $pin slow min])}]
}

# The delay cell in front of the pin, or "".
proc window_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set inst [$driver instance]
  if {[get_property $inst ref_name] ni $::window_cells} {
    return ""
  }
  return [get_full_name $inst]
}

proc window_hold {estimate hold_floor setup_floor} {
  delay_cells [window_pins] $estimate $hold_floor $setup_floor
}

# The same for any register inputs.
proc delay_cells {pins estimate hold_floor setup_floor} {
  unset_dont_use [get_lib_cells [lmap cell $::window_cells {string cat */ $cell}]]

  set cells {}
  foreach pin $pins {
    set cell [window_cell $pin]
    if {$cell eq "" && [hold_slack $pin] < $hold_floor} {
      set cell [get_full_name [insert_buffer -buffer_cell [lindex $::window_cells 0] \
        -load_pins $pin -buffer_name hold_delay -net_name hold_delayed]]
    }
    if {$cell ne ""} {
      lappend cells $pin $cell
    }
  }
  {*}$estimate

  foreach bigger [lrange $::window_cells 1 end] smaller [lrange $::window_cells 0 end-1] {
    set grown {}
    foreach {pin cell} $cells {
      if {[get_property [get_cells $cell] ref_name] ne $smaller} continue
      if {[hold_slack $pin] >= $hold_floor} continue
      replace_cell $cell $bigger
      lappend grown $pin $cell
    }
    {*}$estimate
    foreach {pin cell} $grown {
      if {[corner_slack $pin slow max] < $setup_floor} {
        replace_cell $cell $smaller
      }
    }
    {*}$estimate
  }

  # Where setup is still short, the cell shrinks, and the smallest goes.
  foreach smaller [lreverse [lrange $::window_cells 0 end-1]] {
    set shrunk 0
    foreach {pin cell} $cells {
      if {[get_property [get_cells $cell] ref_name] eq [lindex $::window_cells 0]} continue
      if {[corner_slack $pin slow max] >= $setup_floor} continue
      if {[lsearch $::window_cells [get_property [get_cells $cell] ref_name]] <=
          [lsearch $::window_cells $smaller]} continue
      replace_cell $cell $smaller
      incr shrunk
    }
    if {$shrunk} {
      {*}$estimate
    }
  }
  set removed {}
  foreach {pin cell} $cells {
    if {[corner_slack $pin slow max] < $setup_floor} {
      lappend removed $cell
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
    {*}$estimate
  }
  puts "delay cells: [expr {[llength $cells] / 2 - [llength $removed]}] on\
    [llength $pins] inputs, [llength $removed] taken out for setup"
}

# The worst slacks of the window and offset inputs, in the log.
proc window_report {stage} {
  set setup {}
  set hold {}
  foreach pin [window_pins] {
    lappend setup [corner_slack $pin slow max]
    lappend hold [hold_slack $pin]
  }
  puts [format "lane %s: window inputs setup WNS %.1f, hold WNS %.1f ps, %d below 0" $stage \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
    [llength [lsearch -all -inline -regexp [concat $setup $hold] {^-}]]]
}
