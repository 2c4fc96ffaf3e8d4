# SHARED BY THE REPAIR SESSIONS
# SETUP-CRITICAL NETS
# A setup session writes the nets of the paths that end within a guard of
# failing setup, and the hold sessions after it leave them alone
# (repair.tcl after the tree, grt_repair.tcl after the global route).

# The nets of the data paths to the endpoints within GUARD ps of failing
# setup, and the number of those endpoints.
proc setup_critical_nets { guard } {
  set nets [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $guard \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    # The pins run from the endpoint back to the launch clock's source; the
    # data path ends at the launching register's clock pin.
    foreach pin [[$path path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      if { [get_property $pin is_register_clock] || [get_property $pin is_clock] } {
        break
      }
      set net [$pin net]
      if { $net != "NULL" && $net != "" } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [list [llength $paths] [dict keys $nets]]
}

proc write_setup_critical_nets { file names } {
  set stream [open $file w]
  puts $stream [join $names "\n"]
  close $stream
}

# The nets named in FILE that the design still has.
proc read_setup_critical_nets { file } {
  set nets {}
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [get_nets -quiet $name]
    if { $net != "" } {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

# LANE PINS
# The lane input pins whose edge is slower than LIMIT ps at the loaded
# corner (repair.tcl's design step, grt_repair.tcl's setup sessions).
proc lane_pins_over { limit } {
  set count 0
  foreach pin [get_pins u_lane*/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $limit } {
      incr count
    }
  }
  return $count
}
