// Peak refinement divider
module ctr_divider (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              abort,
  input  logic              start,
  input  logic [31:0]       power_peak,
  input  logic [31:0]       power_prev,
  input  logic [31:0]       power_next,
  input  logic              at_edge,
  output logic              busy,
  output logic              done,
  output logic signed [8:0] delta
);

  logic        data_clk;
  logic        control_clk;
  logic        folding;
  logic        running;
  logic [3:0]  count;
  logic        negative;
  logic        zero;
  logic [35:0] remainder;
  logic [35:0] divisor;
  logic [7:0]  quotient;
  logic        limit;
  logic        quotient_bit;

  logic signed [32:0] difference;
  logic signed [32:0] drop;
  logic        [35:0] magnitude;
  logic        [35:0] curvature;
  logic        [35:0] shifted;
  logic        [36:0] trial;
  logic        [7:0]  capped;

  // Take the numerator and the drop beside the peak from the ports
  // The denominator 2 * (2 * P0 - Pp - Pm) is formed as 4 * (P0 - Pp) + 2 * (Pp - Pm)
  // a cycle later, so that only one subtraction lies on the port path.
  assign difference = $signed({1'b0, power_next}) - $signed({1'b0, power_prev});
  assign drop = $signed({1'b0, power_peak}) - $signed({1'b0, power_next});
  assign magnitude = negative ? -remainder : remainder;
  assign curvature = {divisor[33:0], 2'b0} + {remainder[34:0], 1'b0};

  // Take one quotient bit a cycle, most significant first
  // A denominator of zero or below sets the first bit, which clips the result
  // to half a position with the numerator's sign. The remainder then runs on
  // unused.
  assign shifted = {remainder[34:0], 1'b0};
  assign trial = {1'b0, shifted} - {1'b0, divisor};
  assign limit = (count == 4'd0) & (divisor[35] | (divisor == '0));
  assign quotient_bit = ~trial[36] | limit;

  ctr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | folding | running),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      zero <= 1'b1;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (start) begin
      negative <= difference[32];
      zero <= at_edge;
      remainder <= 36'(difference);
      divisor <= 36'(drop);
      quotient <= '0;
    end else if (folding) begin
      remainder <= magnitude;
      divisor <= curvature;
    end else begin
      if (limit) begin
        zero <= zero | (remainder == '0);
      end
      if (trial[36]) begin
        remainder <= shifted;
      end else begin
        remainder <= trial[35:0];
      end
      quotient <= {quotient[6:0], quotient_bit};
    end
  end

  // Count the eight steps
  ctr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | folding | running | done | abort),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      folding <= 1'b0;
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else if (abort) begin
      folding <= 1'b0;
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      folding <= start;
      done <= running & (count == 4'd7);
      if (folding) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= count != 4'd7;
        count <= count + 4'd1;
      end
    end
  end

  assign busy = folding | running | done;

  // Clip to half a position and apply the sign
  // A set top bit means the ratio reached one half, which is the clip itself,
  // or that the denominator was not positive.
  assign capped = quotient[7] ? 8'd128 : quotient;
  assign delta = zero ? 9'sd0 : negative ? -$signed({1'b0, capped}) : $signed({1'b0, capped});

endmodule
