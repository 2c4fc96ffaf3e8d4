# CLOCKS
create_clock -name clk -period 888.9 -waveform {0 444.45} [get_ports clk]

# The divided clocks are clk pulses that the divider's clock gates pass on
# every second and fourth cycle, so each of their edges is a clk edge. They
# are declared on the gates' outputs, after the counter, with clk's edges.
# The tree builder may split a gate's loads over a copy of the gate
# (clone_*), whose output carries the same clock.
create_generated_clock -name clk_div2 -source [get_ports clk] -edges {1 2 5} \
  [get_pins *u_clk.u_gate_div2.u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk] -edges {1 2 9} \
  [get_pins *u_clk.u_gate_div4.u_icg/GCLK]

create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coefficient macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FUNCTIONAL MODE
# Scan and test mode are off in operation: every clock gate follows its
# enable, and the ring domain runs on ring_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set div2_outside [at_mean_arrival clk_div2]
set div4_outside [at_mean_arrival clk_div4]
set ring_outside [at_mean_arrival ring_clk]

# SAMPLE PORT
set_input_delay {*}$clk_outside -max 330 [get_ports {smp_data_i* smp_valid_i}]
set_input_delay {*}$clk_outside -min 0 [get_ports {smp_data_i* smp_valid_i}]

# SYMBOL PORT
set_output_delay {*}$div2_outside -max 800 [get_ports {sym_data_o* sym_count_o*}]
set_output_delay {*}$div2_outside -min 0 [get_ports {sym_data_o* sym_count_o*}]

# FRAMER PORT
set framer_inputs [get_ports {frm_pilot_req_i frm_pilot_idx_i* frm_restart_ack_i}]
set_input_delay {*}$div4_outside -max 1950 $framer_inputs
set_input_delay {*}$div4_outside -min 0 $framer_inputs
set framer_outputs [get_ports {frm_sym_idx_o* frm_restart_o frm_est_valid_o frm_est_o* \
  frm_status_o* frm_drop_o frm_drop_count_o*}]
set_output_delay {*}$div4_outside -max 1780 $framer_outputs
set_output_delay {*}$div4_outside -min 0 $framer_outputs

# DIVIDER PORTS
# The neighbours' dividers sit beside ours, so these get the sample port's
# budget.
set_input_delay {*}$clk_outside -max 330 [get_ports div_sync_i]
set_input_delay {*}$clk_outside -min 0 [get_ports div_sync_i]
set_output_delay {*}$clk_outside -max 330 [get_ports div_phase_o*]
set_output_delay {*}$clk_outside -min 0 [get_ports div_phase_o*]

# RING PORT
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_data_i* ring_frame_i}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_data_i* ring_frame_i}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_data_o* ring_frame_o}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_data_o* ring_frame_o}]

# SCAN PORTS
# Chain 40 is the ring node's, on ring_clk outside test mode. The others
# shift on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 330 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 330 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[40]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[40]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[40]}]

# TEST PORTS
set_input_delay {*}$clk_outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -min 0 [get_ports {test_mode scan_en}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer
# in their own clock. The ports get a zero delay against that clock, and the
# exceptions below bound them.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n reaches the reset pins of the clk synchronizer: bounded to one clk
# period from the pin, with no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches the ring synchronizer's reset pins: bounded to one clk
# period from the pin, with no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSING
# Address and data stand still while a toggle crosses through two flops, in
# each direction, and change no later than the toggle. The settings load a
# write three clk edges after the request toggle's first synchronizer flop
# samples it, so the paths from ring_clk are bounded to two clk periods,
# which leaves one period of margin whatever the toggle's own delay. The
# acknowledge and the result return within one clk period. No hold check.
set_max_delay 1777.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
