// Frame buffer memories
module ctr_sram_fb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [63:0] read_data
);

  localparam logic [63:0] ALL_BITS = {64{1'b1}};

  logic        unit_enable;
  logic        unit_clk;
  logic [3:0]  write_hit;
  logic [3:0]  read_hit;
  logic [3:0]  access;
  logic [3:0]  answer;
  logic [3:0]  macro_clk;
  logic [1:0]  read_macro;
  logic [8:0]  row [4];
  logic [63:0] dout [4];
  logic [63:0] captured [4];

  // Decode the macro of each port
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_hit[k] = write_enable & (write_address[10:9] == 2'(k));
      read_hit[k] = read_enable & (read_address[10:9] == 2'(k));
      row[k] = write_hit[k] ? write_address[8:0] : read_address[8:0];
    end
  end

  // Enable a macro only for its own access, and never in test mode, so scan shift leaves the arrays alone
  assign access = (write_hit | read_hit) & {4{~test_mode}};

  // Gate the wrapper
  assign unit_enable = write_enable | read_enable | (|answer);

  ctr_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Note the macro that answers in the next cycle
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= '0;
      read_macro <= '0;
    end else begin
      answer <= read_hit & {4{~test_mode}};
      if (read_enable) begin
        read_macro <= read_address[10:9];
      end
    end
  end

  // Clock each macro only in the cycles that access it
  for (genvar k = 0; k < 4; k++) begin : g_macro_gate
    ctr_clock_gate u_gate_macro (
      .clk         (clk),
      .enable      (access[k]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[k])
    );
  end

  // Macros
  RM_IHPSG13_1P_512x64_c2_bm_bist u_fb0 (
    .A_CLK       (macro_clk[0]),
    .A_MEN       (access[0]),
    .A_WEN       (write_hit[0]),
    .A_REN       (read_hit[0]),
    .A_ADDR      (row[0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[0]),
    .A_BM        (ALL_BITS),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_fb1 (
    .A_CLK       (macro_clk[1]),
    .A_MEN       (access[1]),
    .A_WEN       (write_hit[1]),
    .A_REN       (read_hit[1]),
    .A_ADDR      (row[1]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[1]),
    .A_BM        (ALL_BITS),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_fb2 (
    .A_CLK       (macro_clk[2]),
    .A_MEN       (access[2]),
    .A_WEN       (write_hit[2]),
    .A_REN       (read_hit[2]),
    .A_ADDR      (row[2]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[2]),
    .A_BM        (ALL_BITS),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_fb3 (
    .A_CLK       (macro_clk[3]),
    .A_MEN       (access[3]),
    .A_WEN       (write_hit[3]),
    .A_REN       (read_hit[3]),
    .A_ADDR      (row[3]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[3]),
    .A_BM        (ALL_BITS),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture each macro's output beside it
  // The slow-corner clock-to-output leaves too little of the period for any
  // logic, so every output bit goes straight into a flop and the select follows.
  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic        capture_clk;
    logic [63:0] held;

    ctr_clock_gate u_gate_capture (
      .clk         (unit_clk),
      .enable      (answer[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= dout[k];
    end

    assign captured[k] = held;
  end

  // Select the answering macro
  assign read_data = captured[read_macro];

  // Check the port schedule
  assert property (@(posedge clk) disable iff (!rst_n) (write_hit & read_hit) == 4'd0)
    else $error("frame buffer macro read and written in one cycle");

endmodule
