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

# The nets whose driver's worst setup slack at the loaded corner is under
# GUARD ps, whatever endpoint the path through them ends at, and the number
# of endpoints within GUARD ps of failing. The paths' nets above take only
# each endpoint's worst path: on run top-52's global route a guard of 250
# ps over them still left the second hold session at FF free to put a
# delay cell on u_phase.pos[9]'s net, on a path that was not its
# endpoint's worst, and setup at SS fell from -23.2 to -110.3 ps
# (u_phase.sym_idx[13]). A delay cell costs about 130 ps at SS for the 40 to 50 ps that
# it adds at FF, so a net that keeps more than two cells' worth of slack at
# SS can take one (repair after the global route, grt_repair.tcl).
proc setup_guarded_nets { guard } {
  set paths [find_timing_paths -path_delay max -slack_max $guard \
    -group_path_count 100000 -endpoint_path_count 1]
  set names {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set slack [get_property $driver slack_max]
    if { $slack ne "" && $slack < $guard } {
      lappend names [get_full_name $net]
    }
  }
  return [list [llength $paths] $names]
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

# SHARED MACRO NETS
# The nets whose buffers and inverters reach input pins of two or more
# coefficient macros (the write enables, addresses and chip enables from the
# phase unit), as database nets. A hold buffer on such a trunk delays every
# macro behind it: on run top-51's global route the first hold session at FF
# put three HB4xp67 cells (387 ps at SS) on u_phase.we_a[0]'s trunk to all
# eight bank A macros, and the setup at SS into u_coef7/u_ram_a's write
# enable fell to -197.3 ps, where the setup sessions, which keep the hold
# buffers, could not take it back. The hold sessions after the global route
# leave these nets alone; a macro that misses hold there gets its padding
# on its own branch.
proc shared_macro_nets { } {
  set reach [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
        continue
      }
      set net [$iterm getNet]
      for { set level 0 } { $level < 12 } { incr level } {
        dict set reach $net [$inst getName] 1
        set driver [$net getFirstOutput]
        if { $driver == "NULL" } {
          break
        }
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend inputs $input
          }
        }
        # A buffer or an inverter has one input; a register or a gate more.
        if { [llength $inputs] != 1 || [[[$driver getInst] getMaster] isBlock] } {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  set shared {}
  dict for {net macros} $reach {
    if { [dict size $macros] >= 2 } {
      lappend shared $net
    }
  }
  return $shared
}
