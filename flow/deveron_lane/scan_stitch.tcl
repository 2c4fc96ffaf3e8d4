source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_SYNC_FIRST)
