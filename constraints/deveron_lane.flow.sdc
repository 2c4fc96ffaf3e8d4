source $::env(PROJECT_ROOT)/constraints/deveron_lane.func.sdc

# FLOW
# The flow reads the functional constraints with test mode and scan enable
# free, so that it repairs the shift paths too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
