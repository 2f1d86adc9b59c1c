# Badlands-CTR functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# Functional mode: both test clock muxes select the functional roots and every
# scan flop and clock gate sees its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The chip holds the scan inputs low outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] ctr_common.sdc]

# West samples on clk
set west [get_ports {smp_valid smp_i[*] smp_q[*]}]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.3 $west
set_input_delay {*}$core -min 0.0 $west

# East symbols on clk
set east [get_ports {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_header sym_pn[*]}]
set_output_delay {*}$core -max 3.8 $east
set_output_delay {*}$core -min 0.0 $east

# North ring on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Reset inputs
# rst_n and ring_rst_n are asynchronous and reach only their reset synchronizers
# in this mode. Bound the wire to one core period and drop the hold check, which
# the synchronizer makes meaningless.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# Configuration crosses as shadow registers under a four-phase request that
# passes a two-stage synchronizer. The shadows are held until the acknowledge
# returns, so one core period bounds their skew against the request.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# Status and the acknowledge cross under the second four-phase handshake with
# the same structure, so the same bound holds.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan outputs
# The chains' last flops drive scan_out, which nothing strobes in this mode.
# Bound the path to one core period, so that it stays timed without a budget
# of its own, which holds in shift mode.
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]
