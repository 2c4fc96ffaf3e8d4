# Last fixes on the routed lane, between detailed routing and the finish.
# ECO_MODE extract writes the parasitics. Then, one mode a run (func or
# shift, ECO_SDC its constraints), the routed database is timed with them at
# each corner, and the window and coefficient inputs that are short of
# ECO_FLOOR ps of hold, or of setup, get cells of another flavour. Twins have
# the same footprint and pins, so that no wire changes. The extraction has a
# session of its own because it drops the router's patches, which the
# database written here must keep.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(ECO_MODE)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/deveron_lane/window_hold.tcl
set floor $::env(ECO_FLOOR)

# The parasitics are read before the constraints, so that the port budgets
# count from the extracted tree, as in sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
lane_report 5_4_eco_$mode

# SWAPS
# A pin without a path in this mode (D under scan enable) is left alone.
proc slack_or_none {pin corner side} {
  if {[catch {corner_slack $pin $corner $side} slack]} {
    return 1e9
  }
  return $slack
}

proc hold_or_none {pin} {
  return [expr {min([slack_or_none $pin fast min], [slack_or_none $pin slow min])}]
}

# The cell that drives the pin's net.
proc driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [$driver instance]]
}

proc swap {cell from to} {
  set master [get_property [get_cells $cell] ref_name]
  set twin [string map [list $from $to] $master]
  if {$twin eq $master || [get_lib_cells */$twin] eq ""} {
    return ""
  }
  replace_cell $cell $twin
  return $master
}

# Where hold is short, the delay cell swaps to its RVT twin, and where
# setup is, the input buffer in front of it to its LVT twin. In function
# each swap must leave the other check 1 ps. In shift only the coefficient
# inputs are swapped: setup there has 10 ns, and their functional setup has
# 70 ps, more than any swap takes.
set pins [get_pins -of_objects [get_cells g_tap*.u_tap.coef_q*] -filter "name==D"]
if {$mode eq "func"} {
  set pins [concat [window_pins] $pins]
}
set swapped 0
set short 0
foreach pin $pins {
  set cell [window_cell $pin]
  if {[hold_or_none $pin] < $floor} {
    incr short
    if {$cell eq "" || [set master [swap $cell _ASAP7_75t_L _ASAP7_75t_R]] eq ""} continue
    if {$mode eq "func" && [slack_or_none $pin slow max] < 1.0} {
      replace_cell $cell $master
      continue
    }
    incr swapped
  } elseif {$mode eq "func" && [slack_or_none $pin slow max] < 1.0} {
    incr short
    set buffer [driver_cell [expr {$cell eq "" ? $pin : [get_pins $cell/A]}]]
    if {$buffer eq "" || [set master [swap $buffer _ASAP7_75t_R _ASAP7_75t_L]] eq ""} continue
    if {[hold_or_none $pin] < 1.0} {
      replace_cell $buffer $master
      continue
    }
    incr swapped
  }
}
puts "eco $mode: $short inputs under $floor ps of hold or 1 ps of setup, $swapped cells swapped"
if {$swapped} {
  lane_report 5_4_eco_${mode}_swapped
  write_db $::env(RESULTS_DIR)/5_route.odb
}
