rtl/ctr_clock_gate.sv
rtl/ctr_sram_cp.sv
rtl/ctr_pn_gen.sv
rtl/ctr_corr_lane.sv
rtl/ctr_squarer.sv
rtl/ctr_power_ctrl.sv
rtl/ctr_corr.sv
tb/cells/sg13g2_slgcp_1.v
tests/unit/corr/tb_ctr_corr.sv
