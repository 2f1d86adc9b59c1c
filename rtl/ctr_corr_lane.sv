// Correlator lane
module ctr_corr_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        chain_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        abort,
  input  logic        shift,
  input  logic        active_in,
  input  logic        first_in,
  input  logic        last_in,
  input  logic        chip_in,
  output logic        active,
  output logic        first,
  output logic        last,
  output logic        chip,
  input  logic [8:0]  sum,
  input  logic [8:0]  diff,
  input  logic [19:0] chain_i,
  input  logic [19:0] chain_q,
  output logic [19:0] result_i,
  output logic [19:0] result_q
);

  logic        acc_clk;
  logic        result_clk;
  logic [19:0] acc_i;
  logic [19:0] acc_q;
  logic [19:0] acc_i_next;
  logic [19:0] acc_q_next;
  logic [8:0]  operand_i;
  logic [8:0]  operand_q;
  logic        carry;
  logic [19:0] base_i;
  logic [19:0] base_q;
  logic        capture;

  // Take this lane's tokens one sample after the lane before it
  if (INDEX == 0) begin : g_head
    assign active = active_in;
    assign first = first_in;
    assign last = last_in;
    assign chip = chip_in;
  end else begin : g_chain
    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
        chip <= 1'b0;
      end else if (abort) begin
        active <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
        chip <= 1'b0;
      end else begin
        active <= active_in;
        first <= first_in;
        last <= last_in;
        chip <= chip_in;
      end
    end
  end

  // Isolate the operands outside the window
  assign operand_i = {9{active}} & (sum ^ {9{chip}});
  assign operand_q = {9{active}} & (diff ^ {9{chip}});
  assign carry = active & chip;

  // Start from zero on the window's first sample
  assign base_i = {20{~first}} & acc_i;
  assign base_q = {20{~first}} & acc_q;

  assign acc_i_next = base_i + {{11{operand_i[8]}}, operand_i} + {19'd0, carry};
  assign acc_q_next = base_q + {{11{operand_q[8]}}, operand_q} + {19'd0, carry};

  // Accumulate only inside the window
  ctr_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (step & active),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= acc_i_next;
    acc_q <= acc_q_next;
  end

  // Capture at the window's end, else shift towards lane 0
  assign capture = step & last;

  ctr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture | shift),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture) begin
      result_i <= acc_i_next;
      result_q <= acc_q_next;
    end else begin
      result_i <= chain_i;
      result_q <= chain_q;
    end
  end

  a_no_capture_in_shift : assert property (@(posedge clk) disable iff (!rst_n) !(capture && shift));

endmodule
