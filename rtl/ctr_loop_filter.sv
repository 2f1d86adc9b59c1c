// Timing and carrier loop filters
module ctr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic        [15:0] step_init,
  input  logic        [31:0] freq_init,
  input  logic               timing_start,
  input  logic signed [17:0] timing_error,
  input  logic        [7:0]  timing_kp,
  input  logic        [7:0]  timing_ki,
  input  logic               carrier_start,
  input  logic               carrier_enable,
  input  logic        [15:0] header_phase,
  input  logic        [7:0]  carrier_kp,
  input  logic        [7:0]  carrier_ki,
  input  logic        [15:0] slope_factor,
  output logic               busy,
  output logic        [15:0] step_next,
  output logic        [31:0] freq_next,
  output logic        [15:0] phase_last,
  output logic signed [20:0] slope,
  output logic               slope_valid,
  output logic               slope_tracked
);


  logic control_clk;
  logic operand_a_clk;
  logic operand_b_clk;
  logic product_clk;
  logic integrator_clk;
  logic step_clk;
  logic phase_clk;
  logic slope_clk;
  logic carrier_clk;
  logic freq_clk;

  logic        [2:0]  timing_stage;
  logic        [4:0]  carrier_stage;
  logic               carrier_run;
  logic signed [17:0] operand_a;
  logic        [7:0]  operand_b;
  logic signed [33:0] product;
  logic        [23:0] integrator;
  logic        [31:0] carrier_integrator;

  logic signed [26:0] product_row;
  logic signed [33:0] product_full;
  logic signed [15:0] phase_difference;
  logic        [1:0]  round_select;
  logic signed [33:0] round_bias;
  logic signed [33:0] round_sum;
  logic signed [21:0] product_rounded;
  logic signed [25:0] integrator_sum;
  logic        [16:0] integrator_round8;
  logic signed [18:0] step_sum;
  logic        [31:0] carrier_sum;

  // Sequence the shared multiplier
  // Timing: error x ki, then error x kp. Carrier: d x RF in two bytes, d x ki, d x kp.
  assign carrier_run = slope_tracked;

  ctr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (restart | timing_start | carrier_start | busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_stage <= '0;
      carrier_stage <= '0;
      slope_valid <= 1'b0;
    end else if (restart) begin
      timing_stage <= '0;
      carrier_stage <= '0;
      slope_valid <= 1'b0;
    end else begin
      timing_stage <= {timing_stage[1:0], timing_start};
      carrier_stage <= {carrier_stage[3:0], carrier_start};
      slope_valid <= carrier_stage[2];
    end
  end

  assign busy = (|timing_stage) | (|carrier_stage) | slope_valid;

  // Load the operands only for a product that is used
  assign phase_difference = $signed(header_phase - phase_last);

  ctr_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (timing_start | (carrier_start & carrier_enable)),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  always_ff @(posedge operand_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else if (timing_start) begin
      operand_a <= timing_error;
    end else begin
      operand_a <= 18'(phase_difference);
    end
  end

  ctr_clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (timing_start | timing_stage[0] | (carrier_start & carrier_enable) | (carrier_run & (|carrier_stage[2:0]))),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  always_ff @(posedge operand_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b <= '0;
    end else if (timing_start) begin
      operand_b <= timing_ki;
    end else if (timing_stage[0]) begin
      operand_b <= timing_kp;
    end else if (carrier_start) begin
      operand_b <= slope_factor[7:0];
    end else if (carrier_stage[0]) begin
      operand_b <= slope_factor[15:8];
    end else if (carrier_stage[1]) begin
      operand_b <= carrier_ki;
    end else begin
      operand_b <= carrier_kp;
    end
  end

  // Multiply in a stage of its own
  // The high byte of RF adds its row to the low byte's product, shifted by eight.
  assign product_row = operand_a * $signed({1'b0, operand_b});
  assign product_full = carrier_stage[1] ? (34'(product_row) <<< 8) + product : 34'(product_row);

  ctr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (timing_stage[0] | timing_stage[1] | (carrier_run & (|carrier_stage[3:0]))),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_full;
    end
  end

  // Round the product for the stage that takes it
  // Every stage takes one rounding, so one adder serves the 4, 12 and 20 bit shifts.
  assign round_select = timing_stage[2] ? 2'd2 : (timing_stage[1] | carrier_stage[2]) ? 2'd1 : 2'd0;

  always_comb begin
    case (round_select)
      2'd2: round_bias = (34'sd1 <<< 19) - {33'd0, product[33]};
      2'd1: round_bias = (34'sd1 <<< 11) - {33'd0, product[33]};
      default: round_bias = 34'sd8 - {33'd0, product[33]};
    endcase
  end

  assign round_sum = product + round_bias;

  always_comb begin
    case (round_select)
      2'd2: product_rounded = 22'(round_sum >>> 20);
      2'd1: product_rounded = 22'(round_sum >>> 12);
      default: product_rounded = 22'(round_sum >>> 4);
    endcase
  end

  // Integrate the timing error
  // The integrator holds the step with 8 fraction bits and stays in 0 .. 2^24-1.
  assign integrator_sum = $signed({2'b0, integrator}) - 26'(product_rounded);

  ctr_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (restart | timing_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= {16'h8000, 8'h00};
    end else if (restart) begin
      integrator <= {step_init, 8'h00};
    end else if (integrator_sum[25]) begin
      integrator <= '0;
    end else if (integrator_sum[24]) begin
      integrator <= 24'hFF_FFFF;
    end else begin
      integrator <= integrator_sum[23:0];
    end
  end

  // Form the interval step for the next frame
  assign integrator_round8 = 17'((25'(integrator) + 25'd128) >> 8);
  assign step_sum = $signed({2'b0, integrator_round8}) - 19'(product_rounded);

  ctr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (restart | timing_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_next <= 16'h8000;
    end else if (restart) begin
      step_next <= step_init;
    end else if (step_sum < 0) begin
      step_next <= 16'h0000;
    end else if (step_sum > 65535) begin
      step_next <= 16'hFFFF;
    end else begin
      step_next <= step_sum[15:0];
    end
  end

  // Keep the header phase for the next difference
  ctr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (restart | carrier_start),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_last <= '0;
      slope_tracked <= 1'b0;
    end else if (restart) begin
      slope_tracked <= 1'b0;
    end else begin
      phase_last <= header_phase;
      slope_tracked <= carrier_enable;
    end
  end

  // Scale the phase difference to a slope per symbol
  ctr_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (carrier_run & carrier_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
    end else begin
      slope <= product_rounded[20:0];
    end
  end

  // Integrate the phase difference and form the frequency word
  // The integrator takes d x ki first, so the same sum then gives the word.
  assign carrier_sum = carrier_integrator + 32'(product_rounded);

  ctr_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (restart | (carrier_run & carrier_stage[3])),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_integrator <= '0;
    end else if (restart) begin
      carrier_integrator <= freq_init;
    end else begin
      carrier_integrator <= carrier_sum;
    end
  end

  ctr_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (restart | (carrier_run & carrier_stage[4])),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_next <= '0;
    end else if (restart) begin
      freq_next <= freq_init;
    end else begin
      freq_next <= carrier_sum;
    end
  end

  // Keep the two sequences apart on the shared multiplier
  a_sequences_apart : assert property (@(posedge clk) disable iff (!rst_n) (timing_start || carrier_start) |-> !(timing_stage[1:0] != 0 || carrier_stage[4:0] != 0 || timing_start && carrier_start));

endmodule
