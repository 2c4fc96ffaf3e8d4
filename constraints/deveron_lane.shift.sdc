# CLOCKS
# In test mode the top drives both clock pins from clk, so one clock reaches
# both, and every scan flop shifts on it.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports {clk clk_div2}]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SHIFT MODE
# Test mode opens every clock gate, and scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# PORTS
# At 10 ns every port gets 3 ns outside. Test mode and scan enable are held,
# and have delays only for checks that lift their case analysis.
set inputs [get_ports {scan_in* bcast_i* offset_i* valid_i coef_a_i* coef_b_i* bank_i rst_n \
  test_mode scan_en}]
set_input_delay {*}$clk_outside -max 3000 $inputs
set_input_delay {*}$clk_outside -min 0 $inputs

set outputs [get_ports {scan_out* sym_o* sym_valid_o*}]
set_output_delay {*}$clk_outside -max 3000 $outputs
set_output_delay {*}$clk_outside -min 0 $outputs
