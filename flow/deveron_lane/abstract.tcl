# The lane's views for the top, from the final database: one corner's Liberty
# (CORNERS names it alone, so that the view keeps that corner's clock to
# output), and the LEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# The constraints drive every input with a BUFx4, the clock pins too, and
# write_timing_model would count that cell's delay (30 ps at the slow corner)
# into every arc of the view. The top drives the pins from its own tree, so
# the clock pins are left out of set_driving_cell while the constraints are
# read, and the views assume a sharp edge at them.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk clk_div2}} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(LANE_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name deveron_lane_$corner -cell_name deveron_lane \
  $::env(RESULTS_DIR)/deveron_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/deveron_lane.lef
}
