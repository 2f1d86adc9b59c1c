// Timing and carrier loop filters
module ctr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic        [15:0] step_init,
  input  logic        [31:0] freq_init,
  input  logic               start,
  input  logic               run_start,
  input  logic               pair_break,
  input  logic               header_found,
  input  logic               coast_enable,
  input  logic               header_first,
  input  logic signed [17:0] timing_error,
  input  logic        [7:0]  timing_kp,
  input  logic        [7:0]  timing_ki,
  input  logic        [15:0] header_phase,
  input  logic        [7:0]  carrier_kp,
  input  logic        [7:0]  carrier_ki,
  input  logic        [31:0] freq_in_effect,
  input  logic        [15:0] slope_factor,
  input  logic               estimate_enable,
  input  logic        [15:0] estimate_error,
  input  logic        [19:0] estimate_factor,
  output logic               busy,
  output logic               slope_pending,
  output logic        [23:0] step_next,
  output logic        [31:0] freq_next,
  output logic        [15:0] phase_last,
  output logic signed [20:0] slope,
  output logic               slope_valid
);

  // Steps of one header's sequence
  // The slope comes first, as the phase tracker waits for it. The products
  // are formed most significant bit first, one bit a cycle, on one adder.
  // The carrier estimate takes the place of the slope and the carrier
  // filter in its frame.
  typedef enum logic [3:0] {
    IDLE,
    SLOPE_PRODUCT,
    ESTIMATE_PRODUCT,
    ESTIMATE_TAKE,
    SLOPE_TAKE,
    CARRIER_KI_PRODUCT,
    CARRIER_TAKE,
    CARRIER_KP_PRODUCT,
    FREQ_TAKE,
    TIMING_KI_PRODUCT,
    INTEGRATOR_TAKE,
    TIMING_KP_PRODUCT,
    STEP_TAKE
  } step_t;

  logic control_clk;
  logic operand_a_clk;
  logic product_clk;
  logic integrator_clk;
  logic step_clk;
  logic phase_clk;
  logic slope_clk;
  logic carrier_clk;
  logic freq_clk;

  step_t              sequence_step;
  logic        [4:0]  count;
  logic               multiplying;
  logic               carrier_now;
  logic               estimate_now;
  logic               slope_tracked;
  logic               pair_open;
  logic               coast;
  logic               product_load;
  logic        [19:0] operand_b_load;
  logic signed [17:0] operand_a;
  logic        [19:0] operand_b;
  logic signed [35:0] product;
  logic        [23:0] integrator;
  logic        [31:0] carrier_integrator;

  logic signed [15:0] phase_difference;
  logic signed [35:0] product_step;
  logic        [1:0]  round_select;
  logic signed [35:0] round_bias;
  logic signed [35:0] round_sum;
  logic signed [23:0] product_rounded;
  logic signed [25:0] integrator_sum;
  logic        [31:0] carrier_sum;

  assign multiplying = (sequence_step == SLOPE_PRODUCT) | (sequence_step == ESTIMATE_PRODUCT) | (sequence_step == CARRIER_KI_PRODUCT)
                     | (sequence_step == CARRIER_KP_PRODUCT) | (sequence_step == TIMING_KI_PRODUCT)
                     | (sequence_step == TIMING_KP_PRODUCT);
  assign busy = (sequence_step != IDLE) | slope_valid;
  assign slope_pending = (sequence_step == SLOPE_PRODUCT) | (sequence_step == SLOPE_TAKE);

  // Pair this header with the one before when both are found and the one
  // before is neither the run's first nor the estimate's
  assign estimate_now = estimate_enable;
  assign carrier_now = pair_open & header_found & ~header_first & ~estimate_now;

  // Walk through the sequence
  // Without a pair the carrier products are left out, and a missed header
  // runs no product at all, so the frequency word keeps its value.
  ctr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (restart | start | busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= IDLE;
      count <= '0;
      slope_valid <= 1'b0;
    end else if (restart) begin
      sequence_step <= IDLE;
      count <= '0;
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= sequence_step == SLOPE_TAKE;
      if (multiplying) begin
        count <= count - 5'd1;
      end
      case (sequence_step)
        IDLE: begin
          if (start && carrier_now) begin
            sequence_step <= SLOPE_PRODUCT;
            count <= 5'd15;
          end else if (start && estimate_now) begin
            sequence_step <= ESTIMATE_PRODUCT;
            count <= 5'd19;
          end else if (start) begin
            sequence_step <= SLOPE_TAKE;
          end
        end
        SLOPE_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= SLOPE_TAKE;
          end
        end
        ESTIMATE_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= ESTIMATE_TAKE;
          end
        end
        ESTIMATE_TAKE: begin
          sequence_step <= SLOPE_TAKE;
        end
        SLOPE_TAKE: begin
          if (slope_tracked) begin
            sequence_step <= CARRIER_KI_PRODUCT;
          end else if (header_found) begin
            sequence_step <= TIMING_KI_PRODUCT;
          end else begin
            sequence_step <= IDLE;
          end
          count <= 5'd7;
        end
        CARRIER_KI_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= CARRIER_TAKE;
          end
        end
        CARRIER_TAKE: begin
          sequence_step <= CARRIER_KP_PRODUCT;
          count <= 5'd7;
        end
        CARRIER_KP_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= FREQ_TAKE;
          end
        end
        FREQ_TAKE: begin
          sequence_step <= TIMING_KI_PRODUCT;
          count <= 5'd7;
        end
        TIMING_KI_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= INTEGRATOR_TAKE;
          end
        end
        INTEGRATOR_TAKE: begin
          sequence_step <= TIMING_KP_PRODUCT;
          count <= 5'd7;
        end
        TIMING_KP_PRODUCT: begin
          if (count == 5'd0) begin
            sequence_step <= STEP_TAKE;
          end
        end
        default: begin
          sequence_step <= IDLE;
        end
      endcase
    end
  end

  // Load the operands only for a product that is used
  // A gain sits in the top byte of the multiplier, so each product takes
  // eight steps, the slope factor sixteen and the estimate's factor twenty.
  assign phase_difference = $signed(header_phase - phase_last);
  assign product_load = (start & (carrier_now | estimate_now)) | ((sequence_step == SLOPE_TAKE) & (slope_tracked | header_found))
                      | (sequence_step == CARRIER_TAKE) | (sequence_step == FREQ_TAKE) | (sequence_step == INTEGRATOR_TAKE);

  always_comb begin
    case (sequence_step)
      IDLE: operand_b_load = carrier_now ? {slope_factor, 4'd0} : estimate_factor;
      SLOPE_TAKE: operand_b_load = slope_tracked ? {carrier_ki, 12'd0} : {timing_ki, 12'd0};
      CARRIER_TAKE: operand_b_load = {carrier_kp, 12'd0};
      FREQ_TAKE: operand_b_load = {timing_ki, 12'd0};
      default: operand_b_load = {timing_kp, 12'd0};
    endcase
  end

  ctr_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      ((start & (carrier_now | estimate_now)) | (sequence_step == FREQ_TAKE) | ((sequence_step == SLOPE_TAKE) & ~slope_tracked & header_found)),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  always_ff @(posedge operand_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else if (sequence_step == IDLE && carrier_now) begin
      operand_a <= 18'(phase_difference);
    end else if (sequence_step == IDLE) begin
      operand_a <= 18'($signed(estimate_error));
    end else begin
      operand_a <= timing_error;
    end
  end

  // Shift and add, one multiplier bit a cycle
  assign product_step = (product <<< 1) + (operand_b[19] ? 36'(operand_a) : 36'sd0);

  ctr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load | multiplying),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b <= '0;
      product <= '0;
    end else if (multiplying) begin
      operand_b <= {operand_b[18:0], 1'b0};
      product <= product_step;
    end else begin
      operand_b <= operand_b_load;
      product <= '0;
    end
  end

  // Round the product for the step that takes it
  // Every step takes one rounding, so one adder serves the 4 and 12 bit shifts.
  assign round_select = ((sequence_step == SLOPE_TAKE) | (sequence_step == ESTIMATE_TAKE) | (sequence_step == INTEGRATOR_TAKE)
                        | (sequence_step == STEP_TAKE)) ? 2'd1
                      : 2'd0;

  always_comb begin
    case (round_select)
      2'd1: round_bias = (36'sd1 <<< 11) - {35'd0, product[35]};
      default: round_bias = 36'sd8 - {35'd0, product[35]};
    endcase
  end

  assign round_sum = product + round_bias;

  always_comb begin
    case (round_select)
      2'd1: product_rounded = 24'(round_sum >>> 12);
      default: product_rounded = 24'(round_sum >>> 4);
    endcase
  end

  // Keep the header phase for the next difference
  // A found header that is neither the run's first nor the estimate's opens
  // a pair with the next. The repeat check frame breaks the pair.
  ctr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (restart | run_start | pair_break | start),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_last <= '0;
      slope_tracked <= 1'b0;
      pair_open <= 1'b0;
    end else if (restart || run_start || pair_break) begin
      slope_tracked <= 1'b0;
      pair_open <= 1'b0;
    end else begin
      phase_last <= header_phase;
      slope_tracked <= carrier_now;
      pair_open <= header_found & ~header_first & ~estimate_now;
    end
  end

  // Scale the phase difference to a slope per symbol
  // The slope holds the last one formed in the run, for a frame whose next
  // header is missed. The estimate clears it, because a slope formed before
  // it belongs to the old frequency word.
  ctr_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (run_start | (sequence_step == ESTIMATE_TAKE) | ((sequence_step == SLOPE_TAKE) & slope_tracked)),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
    end else if (run_start || (sequence_step == ESTIMATE_TAKE)) begin
      slope <= '0;
    end else begin
      slope <= product_rounded[20:0];
    end
  end

  // Integrate the phase difference and form the frequency word
  // The integrator takes d x ki first, so the same sum then gives the word.
  // The estimate corrects the word in effect during its header: the
  // integrator takes that word as the product starts, and the sum is both the
  // new integrator and the new word.
  assign carrier_sum = carrier_integrator + 32'(product_rounded);

  ctr_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (restart | (start & estimate_now) | (sequence_step == CARRIER_TAKE) | (sequence_step == ESTIMATE_TAKE)),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_integrator <= '0;
    end else if (restart) begin
      carrier_integrator <= freq_init;
    end else if (sequence_step == IDLE) begin
      carrier_integrator <= freq_in_effect;
    end else begin
      carrier_integrator <= carrier_sum;
    end
  end

  ctr_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (restart | (sequence_step == FREQ_TAKE) | (sequence_step == ESTIMATE_TAKE)),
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

  // Integrate the timing error
  // The integrator holds the step with 8 fraction bits and stays in 0 .. 2^24-1.
  assign integrator_sum = $signed({2'b0, integrator}) - 26'(product_rounded);

  ctr_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (restart | (sequence_step == INTEGRATOR_TAKE)),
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
  // The step is the updated integrator less the proportional product, so it
  // takes the integrator's difference and saturation. After a missed header
  // the step is the integrator alone once the timing lies within a quarter
  // sample, since a push kept through a fade would walk the timing on by as
  // much each frame.
  assign coast = (sequence_step == SLOPE_TAKE) & ~slope_tracked & ~header_found & coast_enable;

  ctr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (restart | (sequence_step == STEP_TAKE) | coast),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_next <= 24'h800000;
    end else if (restart) begin
      step_next <= {step_init, 8'h00};
    end else if (coast) begin
      step_next <= integrator;
    end else if (integrator_sum[25]) begin
      step_next <= '0;
    end else if (integrator_sum[24]) begin
      step_next <= 24'hFF_FFFF;
    end else begin
      step_next <= integrator_sum[23:0];
    end
  end

  // A header starts the sequence only when the last one has ended
  a_one_sequence : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

  // A run begins, and a pair breaks, only between sequences
  a_run_between : assert property (@(posedge clk) disable iff (!rst_n) (run_start || pair_break) |-> !busy && !start);

  // The estimate and the carrier filter never meet on one header
  a_estimate_alone : assert property (@(posedge clk) disable iff (!rst_n) start |-> !(carrier_now && estimate_now));

endmodule
