rtl/ctr_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/ctr_sincos.sv
rtl/ctr_nco.sv
rtl/ctr_farrow.sv
tests/unit/nco_farrow/tb_ctr_nco_farrow.sv
