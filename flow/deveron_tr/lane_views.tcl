# Views of the lane for the top, written from one of the lane flow's databases
# in a session of one corner, so that each view keeps its own clock-to-output.
# Run through ORFS's 'run' target with the lane's config: LANE_ODB, LANE_SDC,
# VIEW_CORNER (slow or fast) and VIEW_DIR.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock ports' driving cell would count into every arc.
set_input_transition 10 [get_ports {clk clk_div2}]

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name deveron_lane_$corner -cell_name deveron_lane \
  $::env(VIEW_DIR)/deveron_lane_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/deveron_lane.lef
}
