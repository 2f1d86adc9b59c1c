tb/cells/sg13g2_slgcp_1.v
rtl/ctr_clock_gate.sv
rtl/ctr_sync.sv
rtl/ctr_reset_sync.sv
rtl/ctr_ring_node.sv
rtl/ctr_ring_regs.sv
rtl/ctr_ring_core.sv
rtl/ctr_ring.sv
tests/unit/ring/tb_ctr_ring_short_reset.sv
