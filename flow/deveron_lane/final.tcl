source $::env(PROJECT_ROOT)/flow/lib/report.tcl

# The stage reads the constraints as written by the last, which leave out
# signoff's procedures for the clock arrival.
source /opt/signoff/sdc.tcl

# The stock report reads the extracted parasitics once, for the first
# corner. Each corner gets them here, as in sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
lane_report 6_final
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/lane_6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/lane_6_final_hold.rpt
