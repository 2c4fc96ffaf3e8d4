source $::env(PROJECT_ROOT)/flow/lib/report.tcl

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
lane_report 4_tree

# CLK_DIV2 DELAY
# clk reaches its registers through seven levels and clk_div2 its 34 through
# two. The clk to clk_div2 paths are one clk cycle long, and in shift mode
# one clock drives both pins, so clk_div2 gets a chain of buffers at its root
# until its mean arrival at the slow corner is within half a buffer of clk's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst [get_full_name [lindex [get_cells -of_objects [get_nets clk_div2]] 0]]]
set root_location [lmap value [$root getLocation] {expr {double($value) / $dbu}}]
set clk_mean [mean_clock_arrival clk slow]
set chain 0
while {[mean_clock_arrival clk_div2 slow] < $clk_mean - 12.0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net clk_div2 -location $root_location \
    -buffer_name clk_div2_delay_$chain -net_name clk_div2_delay_$chain
  estimate_parasitics -placement
  incr chain
  if {$chain > 20} {
    error "clk_div2 delay: 20 buffers leave it short of clk's $clk_mean ps"
  }
}
puts "clk_div2 delay: $chain buffers, [format %.1f [mean_clock_arrival clk_div2 slow]] ps\
  against clk's [format %.1f $clk_mean] ps"

lane_report 4_balanced

repair_timing_helper
detailed_placement
estimate_parasitics -placement
lane_report 4_cts
