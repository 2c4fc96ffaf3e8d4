source $::env(PROJECT_ROOT)/flow/lib/report.tcl
lane_report 5_grt
