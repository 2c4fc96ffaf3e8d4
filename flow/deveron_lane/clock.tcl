source $::env(PROJECT_ROOT)/flow/lib/report.tcl

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
lane_report 4_tree

# WINDOW REGISTERS
# The tree builder brings the registers that no clock gate feeds, the window
# registers among them, up to the gated ones' arrival with a chain of delay
# buffers at the clk pin. The window inputs' budgets then leave their hold
# cells no room under setup, so buffers are taken out of that chain until the
# window registers' mean arrival is at least 15 ps ahead of clk's at the slow
# corner. Each takes 33 ps, so where that leaves them more than 30 ps ahead,
# a BUFx2 goes back in. The port skew limit allows 44 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mean_arrival {clock pattern corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[string match $pattern [get_full_name [$pin instance]]]} {
      lappend times [dict get $corners $corner]
    }
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc delay_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[single_load [output_net $inst]] eq ""} continue
    set chain {}
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      set load [single_load [output_net $inst]]
      if {$load eq ""} break
      lappend chain $inst
      set inst [$load getInst]
    }
    return $chain
  }
  return {}
}

set clk_net [$block findNet clk]
set removed 0
while {[mean_arrival clk window_q* slow] > [mean_clock_arrival clk slow] - 15.0} {
  set chain [delay_chain $clk_net]
  if {![llength $chain]} break
  set buffer [lindex $chain 0]
  set below [output_net $buffer]
  foreach iterm [$below getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $clk_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  estimate_parasitics -placement
  incr removed
}
if {[mean_arrival clk window_q* slow] < [mean_clock_arrival clk slow] - 30.0} {
  set head [lindex [delay_chain $clk_net] 0]
  set head_location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[output_net $head] getName] \
    -location $head_location -buffer_name window_delay -net_name window_delayed
  estimate_parasitics -placement
}
puts "window registers: $removed delay buffers taken out, [format %.1f [mean_arrival clk window_q* slow]] ps\
  against clk's [format %.1f [mean_clock_arrival clk slow]] ps"

# CLK_DIV2 DELAY
# clk reaches its registers through seven levels and clk_div2 its 34 through
# two. The clk to clk_div2 paths are one clk cycle long, and in shift mode
# one clock drives both pins, so clk_div2 gets a chain of buffers at its root
# until its mean arrival at the slow corner is within half a buffer of clk's.
set root [$block findInst [get_full_name [lindex [get_cells -of_objects [get_nets clk_div2]] 0]]]
set root_location [lmap value [$root getLocation] {expr {double($value) / $dbu}}]
set clk_mean [mean_clock_arrival clk slow]
set chain 0
while {[mean_clock_arrival clk_div2 slow] < $clk_mean - 12.0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net clk_div2 -location $root_location \
    -buffer_name clk_div2_delay_$chain -net_name clk_div2_delayed_$chain
  estimate_parasitics -placement
  incr chain
  if {$chain > 20} {
    error "clk_div2 delay: 20 buffers leave it short of clk's $clk_mean ps"
  }
}
puts "clk_div2 delay: $chain buffers, [format %.1f [mean_clock_arrival clk_div2 slow]] ps\
  against clk's [format %.1f $clk_mean] ps"

lane_report 4_balanced

# CLOCK PINS
# The clock pins stand among the window pins at the track pitch, where the
# double spacing of the tree's root rule can't be met. The nets from the pins
# to the first buffers keep the default rule.
foreach name {clk clk_div2} {
  [$block findNet $name] setNonDefaultRule NULL
}

# WINDOW AND COEFFICIENT INPUTS
source $::env(PROJECT_ROOT)/flow/deveron_lane/window_hold.tcl
window_hold {estimate_parasitics -placement} 4.0 10.0
window_report 4_window

# In function the coefficient words arrive 150 ps after the clock, and in
# shift mode at the clock edge, like every input. Their registers' hold is
# checked here on that budget, and the short ones get delay cells too. The
# constraints are then read again.
set coef_inputs [get_ports {coef_a_i* coef_b_i*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $coef_inputs
delay_cells [get_pins -of_objects [get_cells g_tap*.u_tap.coef_q*] -filter "name==D"] \
  {estimate_parasitics -placement} 6.0 10.0
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# REPAIR
# The repair may use the RVT delay cells too, which the platform bars with
# the other small cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
window_report 4_cts
lane_report 4_cts
