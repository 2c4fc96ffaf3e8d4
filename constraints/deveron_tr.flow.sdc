source $::env(PROJECT_ROOT)/constraints/deveron_tr.func.sdc

# FLOW
# The flow reads the functional constraints with test mode and scan enable
# free, so that it repairs the shift paths too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# With test mode free, the ring clock mux passes clk as well as ring_clk, and
# the ring ports would be timed against clk. clk is stopped at the mux output,
# so that the ring registers keep ring_clk alone, as in every mode but shift.
# The tree builder may copy the mux for part of its loads (clonenet_*).
set ring_clock_mux [get_pins -of_objects [get_nets *ring_clk_g] -filter "direction == output"]
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $ring_clock_mux

# test_mode and scan_en are held steady in every mode, so their own paths are
# only bounded, to the shift period, with no hold check. Timed as clk inputs
# they reach every scan flop in one clk cycle, and ask for repairs that no
# mode needs. The scan data paths that they select stay timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# With test mode free, rst_n and ring_rst_n also pass the reset
# synchronizers' test bypass to every register, a path that only shift mode
# uses, at its 10 ns period with 3 ns outside. Bounded to one clk period from
# the pin, they read as 725 ps misses through the whole reset tree (run
# top-21) and drew repairs that no mode needs. The flow bounds them to the
# shift mode's 7 ns; the synchronizers' own reset pins lie far inside it.
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
