# CLOCKS
# In test mode every clock gate is open and the ring domain runs on clk, so
# one clock shifts every chain.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

# The ring clock stops at the clock mux in test mode. It is declared all the
# same, so that its port is no data input.
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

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

# SHIFT MODE
# Test mode opens the gates, selects clk for the ring domain and bypasses the
# reset synchronizers. Scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# PORTS
# At 10 ns every port gets 3 ns outside, the resets too: the tester holds
# them while it shifts. Test mode and scan enable are held, and have delays
# only for checks that lift their case analysis.
set inputs [get_ports {scan_in* smp_data_i* smp_valid_i frm_pilot_req_i frm_pilot_idx_i* \
  frm_restart_ack_i ring_data_i* ring_frame_i div_sync_i rst_n ring_rst_n test_mode scan_en}]
set_input_delay {*}$clk_outside -max 3000 $inputs
set_input_delay {*}$clk_outside -min 0 $inputs

set outputs [get_ports {scan_out* sym_data_o* sym_count_o* frm_sym_idx_o* frm_restart_o \
  frm_est_valid_o frm_est_o* frm_status_o* frm_drop_o frm_drop_count_o* ring_data_o* ring_frame_o \
  div_phase_o*}]
set_output_delay {*}$clk_outside -max 3000 $outputs
set_output_delay {*}$clk_outside -min 0 $outputs
