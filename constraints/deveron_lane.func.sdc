# CLOCKS
create_clock -name clk -period 888.9 -waveform {0 444.45} [get_ports clk]

# At the top, clk_div2 is clk passed by a clock gate on every second cycle, so
# each of its edges is a clk edge. It is declared here as a clock of the same
# edges at twice the period, so that clk to clk_div2 paths are timed as
# synchronous, one clk cycle apart. A generated clock would need a path from
# the clk pin to the clk_div2 pin, which the lane doesn't have.
create_clock -name clk_div2 -period 1777.8 -waveform {0 444.45} [get_ports clk_div2]

set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_div2}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FUNCTIONAL MODE
# Scan and test mode are off in operation: every clock gate follows its
# enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set div2_outside [at_mean_arrival clk_div2]

# WINDOW AND LANE CONTROLS
# A path from the broadcast register to the lane input register gets 550 ps of
# logic and wire, 150 of them in the lane: 888.9 - 26.7 - 36 (setup) - 150.
set window_inputs [get_ports {bcast_i* offset_i* valid_i}]
set_input_delay {*}$clk_outside -max 675 $window_inputs
set_input_delay {*}$clk_outside -min 0 $window_inputs

# COEFFICIENTS
# The macro read is 218 ps, 240 with its 10% derate, and the macro clock may
# lag the lane's mean by up to 90 ps. That is 330 at the macro pin, and 10 more
# for the straight M4 wire across the gap.
set coef_inputs [get_ports {coef_a_i* coef_b_i*}]
set_input_delay {*}$clk_outside -max 340 $coef_inputs
set_input_delay {*}$clk_outside -min 150 $coef_inputs

# The bank select drives 128 muxes in the lane. Its register stands in the
# tile beside the lane, so the lane gets 400 ps of the 550.
set_input_delay {*}$clk_outside -max 425 [get_ports bank_i]
set_input_delay {*}$clk_outside -min 0 [get_ports bank_i]

# RESET AND SCAN
# Each of these fans out inside the lane, and gets 250 ps of the 550.
set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$clk_outside -max 575 $control_inputs
set_input_delay {*}$clk_outside -min 0 $control_inputs

# Test mode and scan enable change only between shift and capture, never at
# speed, so they get the whole cycle: scan enable alone reaches 2,455 SE
# pins. The flow times them, with the case analysis above lifted.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max 0 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs

# SYMBOLS
# The lane keeps clk-to-q and 150 ps of wire, 244 ps in all. The rest of the
# clk_div2 cycle is the top's route to the compactor: 1777.8 - 53.4 - 244.
set symbol_outputs [get_ports {sym_o* sym_valid_o*}]
set_output_delay {*}$div2_outside -max 1480 $symbol_outputs
set_output_delay {*}$div2_outside -min 0 $symbol_outputs

set_output_delay {*}$clk_outside -max 620 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
