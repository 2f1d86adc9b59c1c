// Test clock mux
module ctr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Keep one mux cell at the root, so the tree starts at a known pin
  sg13g2_mux2_1 u_cell (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
