// Carrier NCO and derotator
module ctr_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic        [31:0] freq_word,
  input  logic               nco_restart,
  output logic               nco_valid,
  output logic signed [11:0] nco_i,
  output logic signed [11:0] nco_q
);

  logic unit_enable;
  logic unit_clk;
  logic phase_clk;
  logic cosine_clk;
  logic operand_clk;
  logic product_clk;
  logic real_clk;
  logic output_clk;

  logic stage_real;
  logic stage_imag;
  logic stage_out;

  logic        [31:0] phase;
  logic        [31:0] lookup_phase;
  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;

  logic signed [11:0] sample_x;
  logic signed [11:0] sample_y;
  logic signed [11:0] sine_operand;
  logic signed [11:0] cosine_operand;
  logic signed [23:0] dot;
  logic signed [23:0] product;

  logic signed [23:0] rounding_sum;
  logic signed [12:0] rounded_wide;
  logic signed [11:0] rounded;
  logic signed [11:0] real_part;

  // Gate the unit, then each register bank
  assign unit_enable = in_valid | nco_restart | stage_real | stage_imag | stage_out | nco_valid;

  ctr_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  ctr_clock_gate u_gate_phase (
    .clk         (unit_clk),
    .enable      (in_valid | nco_restart),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  ctr_clock_gate u_gate_cosine (
    .clk         (unit_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (cosine_clk)
  );

  ctr_clock_gate u_gate_operand (
    .clk         (unit_clk),
    .enable      (in_valid | stage_real),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ctr_clock_gate u_gate_product (
    .clk         (unit_clk),
    .enable      (stage_real | stage_imag),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ctr_clock_gate u_gate_real (
    .clk         (unit_clk),
    .enable      (stage_imag),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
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
      stage_real <= 1'b0;
      stage_imag <= 1'b0;
      stage_out <= 1'b0;
      nco_valid <= 1'b0;
    end else begin
      stage_real <= in_valid;
      stage_imag <= stage_real;
      stage_out <= stage_imag;
      nco_valid <= stage_out;
    end
  end

  // Take the phase of this sample
  // A restart in the cycle of a sample applies to that sample already.
  assign lookup_phase = nco_restart ? 32'd0 : phase;

  ctr_sincos u_sincos (
    .phase  (lookup_phase),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Accumulate the phase
  // The bank clocks only for a sample or a restart, so the last branch is a restart alone.
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (in_valid) begin
      phase <= lookup_phase + freq_word;
    end else begin
      phase <= '0;
    end
  end

  // Load the operands, then swap them for the imaginary part
  // The second pass forms y*cos + x*(-sin) on the same multipliers.
  always_ff @(posedge cosine_clk) begin
    cosine_operand <= table_cosine;
  end

  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      sample_x <= in_i;
      sample_y <= in_q;
      sine_operand <= table_sine;
    end else begin
      sample_x <= sample_y;
      sample_y <= sample_x;
      sine_operand <= -sine_operand;
    end
  end

  // Multiply and sum
  assign dot = sample_x * cosine_operand + sample_y * sine_operand;

  always_ff @(posedge product_clk) begin
    product <= dot;
  end

  // Round half away from zero, then saturate
  assign rounding_sum = product + 24'sd1023 + {23'd0, ~product[23]};
  assign rounded_wide = rounding_sum[23:11];

  always_comb begin
    if (rounded_wide[12] == rounded_wide[11]) begin
      rounded = rounded_wide[11:0];
    end else if (rounded_wide[12]) begin
      rounded = 12'sh800;
    end else begin
      rounded = 12'sh7FF;
    end
  end

  // Hold the real part until the imaginary one is rounded
  always_ff @(posedge real_clk) begin
    real_part <= rounded;
  end

  // Drive both outputs together
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_i <= '0;
      nco_q <= '0;
    end else begin
      nco_i <= real_part;
      nco_q <= rounded;
    end
  end

  // Check the sample spacing that the shared multipliers rely on
  spacing : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !(stage_real || stage_imag || stage_out));

endmodule
