# Badlands-CTR functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# Functional mode: both test clock muxes select the functional roots and every
# scan flop and clock gate sees its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ctr_common.sdc]

# West samples on clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.3 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

# East symbols on clk
set east [get_ports {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_header sym_pn[*]}]
set_output_delay {*}$core -max 3.8 $east
set_output_delay {*}$core -min 0.0 $east

# North ring on ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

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

# Scan ports on clk
# The scan ports carry no functional data in this mode, but the flops' scan
# inputs keep their timing checks. Time them against clk with the west and
# east budgets, so that every endpoint stays constrained; their own budgets
# hold in shift mode. The ring domain's chain crosses to clk here and falls
# under the crossing bounds above.
set_input_delay {*}$core -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
