// Header phase by CORDIC vectoring
module ctr_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,
  input  logic               start,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  output logic               busy,
  output logic               done,
  output logic        [15:0] phase
);

  logic               data_clk;
  logic               control_clk;
  logic               running;
  logic        [3:0]  index;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic               toward_negative;
  logic        [15:0] angle;

  // Arctangent table in 1/65536 of a turn
  always_comb begin
    case (index)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign toward_negative = ~y[23];

  // Fold the left half plane, then rotate once a cycle
  ctr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      phase <= '0;
    end else if (start) begin
      x <= in_i[19] ? -24'(in_i) : 24'(in_i);
      y <= in_i[19] ? -24'(in_q) : 24'(in_q);
      phase <= in_i[19] ? 16'h8000 : 16'h0000;
    end else if (toward_negative) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      phase <= phase + angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      phase <= phase - angle;
    end
  end

  // Count the sixteen iterations
  ctr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | running | done | abort),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
      done <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      index <= '0;
      done <= 1'b0;
    end else begin
      done <= running & (index == 4'd15);
      if (start) begin
        running <= 1'b1;
        index <= '0;
      end else if (running) begin
        running <= index != 4'd15;
        index <= index + 4'd1;
      end
    end
  end

  assign busy = running | done;

endmodule
