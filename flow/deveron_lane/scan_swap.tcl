source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
scan_swap scan_en
