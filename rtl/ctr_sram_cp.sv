// Power SRAM wrapper
module ctr_sram_cp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_taken;
  logic        capture_clk;
  logic        macro_clk;
  logic [31:0] macro_dout;

  // Keep the macro idle in test mode, so scan shift never writes it
  logic memory_enable;
  assign memory_enable = (read | write) & ~test_mode;

  // Clock the macro only in the cycles that access it
  ctr_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_cp (
    .A_CLK       (macro_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Mark the cycle in which the read data leaves the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read & ~test_mode;
    end
  end

  // Capture the read data only after a read
  // The macro's clock-to-output takes about 6.5 ns of the period at the slow
  // corner, so A_DOUT goes to these flops with no logic in between.
  ctr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // Check the single port
  a_one_access : assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
