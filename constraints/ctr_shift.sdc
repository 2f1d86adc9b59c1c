# Badlands-CTR scan shift mode

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Test controls
# Shift mode: both test clock muxes select scan_clk, every scan flop takes its
# scan input and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional clock inputs
# The tester holds the functional clocks still while it shifts, and the test
# clock muxes pass scan_clk alone.
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports ring_clk]

# Reset inputs
# The tester holds both resets released while it shifts. In test mode the
# reset synchronizers are bypassed, so a reset edge would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Functional inputs
# The tester holds the functional inputs still while it shifts.
set_case_analysis 0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_case_analysis 0 [get_ports {ring_in_valid ring_in_data[*]}]

source [file join [file dirname [info script]] ctr_common.sdc]

# Scan ports on scan_clk
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 10.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 10.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs

# Functional outputs
# The functional outputs follow the chains' flops during shift, and nothing
# strobes them. Bound them to one shift period, so that they stay timed
# without a budget of their own, which holds in functional mode.
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_header sym_pn[*]}]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {ring_out_valid ring_out_data[*]}]
