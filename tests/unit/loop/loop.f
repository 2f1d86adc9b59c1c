rtl/ctr_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/ctr_divider.sv
rtl/ctr_cordic.sv
rtl/ctr_loop_filter.sv
rtl/ctr_loop.sv
tests/unit/loop/tb_ctr_loop.sv
