source $::env(PROJECT_ROOT)/constraints/deveron_tr.func.sdc

# FLOW
# The flow reads the functional constraints with test mode and scan enable
# free, so that it repairs the shift paths too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The clk branch's gate has its enable tied high, and OpenSTA passes no clock
# edge through an ICG whose enable is held at 1. Its enable is declared
# unknown here, so that every clk register is clocked in the flow.
set_logic_dc [get_pins u_clk.u_gate_clk.u_icg/ENA]
