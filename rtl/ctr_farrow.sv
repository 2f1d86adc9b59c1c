// Cubic Farrow interpolator
module ctr_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               nco_valid,
  input  logic signed [11:0] nco_i,
  input  logic signed [11:0] nco_q,
  input  logic               smp_strobe,
  input  logic        [15:0] smp_mu,
  input  logic        [12:0] sym_index,
  input  logic               sym_header,
  input  logic               sym_frame_start,
  input  logic               frame_tracking,
  input  logic        [1:0]  frame_pn,
  output logic               fsym_valid,
  output logic signed [9:0]  fsym_i,
  output logic signed [9:0]  fsym_q,
  output logic        [12:0] fsym_index,
  output logic               fsym_header,
  output logic               fsym_frame_start,
  output logic               fsym_tracking,
  output logic        [1:0]  fsym_pn
);

  localparam logic [15:0] SIXTH_OF_QUARTER = 16'd10923;

  logic start;
  logic unit_enable;
  logic unit_clk;
  logic history_clk;
  logic operand_clk;
  logic capture_clk;
  logic multiplier_clk;
  logic result_clk;
  logic output_clk;

  logic stage_h3;
  logic stage_h2;
  logic stage_h1;
  logic stage_scale;
  logic stage_out;

  logic        [15:0] multiplier;
  logic signed [16:0] scale;

  logic        [12:0] tag_index;
  logic               tag_header;
  logic               tag_frame_start;
  logic               tag_tracking;
  logic        [1:0]  tag_pn;

  logic signed [11:0] newest [2];
  logic signed [9:0]  symbol [2];

  // Start only for samples that carry a strobe
  assign start = nco_valid & smp_strobe;

  // Gate the unit, then each register bank
  assign unit_enable = nco_valid | stage_h3 | stage_h2 | stage_h1 | stage_scale | stage_out | fsym_valid;

  ctr_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  ctr_clock_gate u_gate_history (
    .clk         (unit_clk),
    .enable      (nco_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  ctr_clock_gate u_gate_operand (
    .clk         (unit_clk),
    .enable      (start | stage_h3 | stage_h2 | stage_h1),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ctr_clock_gate u_gate_capture (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  ctr_clock_gate u_gate_multiplier (
    .clk         (unit_clk),
    .enable      (start | stage_h1),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  ctr_clock_gate u_gate_result (
    .clk         (unit_clk),
    .enable      (stage_scale),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  ctr_clock_gate u_gate_output (
    .clk         (unit_clk),
    .enable      (stage_out),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Step the schedule
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_h3 <= 1'b0;
      stage_h2 <= 1'b0;
      stage_h1 <= 1'b0;
      stage_scale <= 1'b0;
      stage_out <= 1'b0;
      fsym_valid <= 1'b0;
    end else begin
      stage_h3 <= start;
      stage_h2 <= stage_h3;
      stage_h1 <= stage_h2;
      stage_scale <= stage_h1;
      stage_out <= stage_scale;
      fsym_valid <= stage_out;
    end
  end

  // Take the fraction, then the output scale for the last product
  always_ff @(posedge multiplier_clk) begin
    if (start) begin
      multiplier <= smp_mu;
    end else begin
      multiplier <= SIXTH_OF_QUARTER;
    end
  end

  assign scale = {1'b0, multiplier};

  // Keep the symbol's tags
  always_ff @(posedge capture_clk) begin
    tag_index <= sym_index;
    tag_header <= sym_header;
    tag_frame_start <= sym_frame_start;
    tag_tracking <= frame_tracking;
    tag_pn <= frame_pn;
  end

  assign newest[0] = nco_i;
  assign newest[1] = nco_q;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic signed [11:0] delay1;
    logic signed [11:0] delay2;
    logic signed [11:0] delay3;
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;
    logic signed [15:0] v3;
    logic signed [15:0] v2;
    logic signed [15:0] v1;
    logic signed [15:0] six_b;
    logic signed [15:0] multiplicand;
    logic signed [15:0] addend;
    logic signed [15:0] pending;
    logic signed [31:0] shifted_addend;
    logic signed [31:0] rounding;
    logic signed [31:0] accumulate;
    logic signed [13:0] result;

    // Shift the sample history
    // Only a core reset clears it, so a restart keeps the last three samples.
    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay1 <= '0;
        delay2 <= '0;
        delay3 <= '0;
      end else begin
        delay1 <= newest[ch];
        delay2 <= delay1;
        delay3 <= delay2;
      end
    end

    // Form the Farrow coefficients
    // Every intermediate fits 16 bits. With full-scale samples the partial sums
    // peak at 27,641 (v1 + h2), and the testbench's corner vectors reach that peak.
    assign a = 16'(delay3);
    assign b = 16'(delay2);
    assign c = 16'(delay1);
    assign d = 16'(newest[ch]);
    assign v3 = d - a + 16'sd3 * (b - c);
    assign v2 = 16'sd3 * (a + c) - 16'sd6 * b;
    assign v1 = 16'sd6 * c - 16'sd2 * a - 16'sd3 * b - d;

    // Take b from the oldest stage, where the shift at the strobe has moved it
    assign six_b = 16'sd6 * 16'(delay3);

    // Multiply, add the next coefficient and round half away from zero in one sum
    // The sign of a product with a non-negative multiplier is the multiplicand's.
    always_comb begin
      if (stage_scale) begin
        rounding = multiplicand[15] ? 32'sd131071 : 32'sd131072;
      end else begin
        rounding = multiplicand[15] ? 32'sd32767 : 32'sd32768;
      end
    end

    assign shifted_addend = {addend, 16'd0};
    assign accumulate = multiplicand * scale + shifted_addend + rounding;

    // Load the multiplicand and the coefficient that joins its product
    always_ff @(posedge operand_clk) begin
      if (start) begin
        multiplicand <= v3;
        addend <= v2;
      end else if (stage_h3) begin
        multiplicand <= accumulate[31:16];
        addend <= pending;
      end else if (stage_h2) begin
        multiplicand <= accumulate[31:16];
        addend <= six_b;
      end else begin
        multiplicand <= accumulate[31:16];
        addend <= '0;
      end
    end

    always_ff @(posedge capture_clk) begin
      pending <= v1;
    end

    // Keep the scaled symbol
    always_ff @(posedge result_clk) begin
      result <= accumulate[31:18];
    end

    // Saturate to 10 bits
    always_comb begin
      if (result > 14'sd511) begin
        symbol[ch] = 10'sd511;
      end else if (result < -14'sd512) begin
        symbol[ch] = 10'sh200;
      end else begin
        symbol[ch] = result[9:0];
      end
    end
  end

  // Drive the symbol and its tags together
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fsym_i <= '0;
      fsym_q <= '0;
      fsym_index <= '0;
      fsym_header <= 1'b0;
      fsym_frame_start <= 1'b0;
      fsym_tracking <= 1'b0;
      fsym_pn <= '0;
    end else begin
      fsym_i <= symbol[0];
      fsym_q <= symbol[1];
      fsym_index <= tag_index;
      fsym_header <= tag_header;
      fsym_frame_start <= tag_frame_start;
      fsym_tracking <= tag_tracking;
      fsym_pn <= tag_pn;
    end
  end

  // Check the sample spacing that the shared multipliers rely on
  spacing : assert property (@(posedge clk) disable iff (!rst_n) nco_valid |-> !(stage_h3 || stage_h2 || stage_h1 || stage_scale || stage_out));

endmodule
