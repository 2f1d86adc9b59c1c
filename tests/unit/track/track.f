rtl/ctr_clock_gate.sv
rtl/ctr_sincos.sv
rtl/ctr_sram_fb.sv
rtl/ctr_track.sv
tb/cells/sg13g2_slgcp_1.v
tests/unit/track/tb_ctr_track.sv
