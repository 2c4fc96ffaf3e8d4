# The top's hand-off views from the final database: one corner's Liberty
# (CORNERS names it alone, so that the view keeps that corner's clock to
# output) and, with the slow corner, the LEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# CLOCK PINS
# write_timing_model would count the driving cell of the clock ports into
# every arc. The chip drives them from its own tree, so they are left out of
# set_driving_cell while the constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name deveron_tr_$corner -cell_name deveron_tr \
  $::env(RESULTS_DIR)/deveron_tr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/deveron_tr.lef
}
