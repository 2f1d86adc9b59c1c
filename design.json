{
 "top": "ctr_top",
 "files": [
  "rtl/ctr_clock_gate.sv",
  "rtl/ctr_clock_mux.sv",
  "rtl/ctr_sync.sv",
  "rtl/ctr_reset_sync.sv",
  "rtl/ctr_sincos.sv",
  "rtl/ctr_nco.sv",
  "rtl/ctr_farrow.sv",
  "rtl/ctr_pn_gen.sv",
  "rtl/ctr_corr_lane.sv",
  "rtl/ctr_squarer.sv",
  "rtl/ctr_sram_cp.sv",
  "rtl/ctr_power_ctrl.sv",
  "rtl/ctr_corr.sv",
  "rtl/ctr_divider.sv",
  "rtl/ctr_cordic.sv",
  "rtl/ctr_loop_filter.sv",
  "rtl/ctr_loop.sv",
  "rtl/ctr_sram_fb.sv",
  "rtl/ctr_track.sv",
  "rtl/ctr_ring_node.sv",
  "rtl/ctr_ring_regs.sv",
  "rtl/ctr_ring_core.sv",
  "rtl/ctr_ring.sv",
  "rtl/ctr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ctr_tb",
  "files": [
   "tb/ctr_tb_pkg.sv",
   "tb/ctr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 35,
  "plusargs": [
   "+case=workload",
   "+case=pn595",
   "+case=pn945",
   "+case=ppm,pull_in",
   "+case=fine",
   "+case=mode_change",
   "+case=power_full",
   "+case=power_idle",
   "+case=reset_core,reset_pulse",
   "+case=reset_ring",
   "+case=carrier_fade",
   "+case=ring"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/ctr_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ctr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_sample",
  "claimed": 6.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
