rtl/ctr_sincos.sv
tests/unit/nco_farrow/tb_ctr_sincos.sv
