// Correlator lane
module ctr_corr_lane #(
  parameter int INDEX = 0,
  parameter bit HALF = 1'b0
) (
  input  logic        clk,
  input  logic        chain_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_i,
  input  logic        pass_q,
  input  logic        abort,
  input  logic        shift,
  input  logic        active_in,
  input  logic        first_in,
  input  logic        last_in,
  input  logic        chip_in,
  input  logic        half_in,
  input  logic        halves,
  output logic        active,
  output logic        first,
  output logic        last,
  output logic        chip,
  input  logic [8:0]  term,
  input  logic [19:0] chain_i,
  input  logic [19:0] chain_q,
  output logic [19:0] result_i,
  output logic [19:0] result_q,
  output logic [19:0] half_i,
  output logic [19:0] half_q
);

  logic        acc_i_clk;
  logic        acc_q_clk;
  logic        result_clk;
  logic [19:0] acc_i;
  logic [19:0] acc_q;
  logic        keep_i;
  logic        keep_q;
  logic [19:0] base;
  logic [8:0]  operand;
  logic        carry;
  logic [19:0] total;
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

  // Isolate the operand outside the window
  assign operand = {9{active}} & (term ^ {9{chip}});
  assign carry = active & chip;

  // Add to A_I on the first pass and to A_Q on the second, from zero on the
  // window's first sample
  assign keep_i = pass_i & ~first;
  assign keep_q = pass_q & ~first;
  assign base = ({20{keep_i}} & acc_i) | ({20{keep_q}} & acc_q);
  assign total = base + {{11{operand[8]}}, operand} + {19'd0, carry};

  // Accumulate only inside the window
  ctr_clock_gate u_acc_i_gate (
    .clk         (clk),
    .enable      (pass_i & active),
    .test_enable (scan_en),
    .gated_clk   (acc_i_clk)
  );

  ctr_clock_gate u_acc_q_gate (
    .clk         (clk),
    .enable      (pass_q & active),
    .test_enable (scan_en),
    .gated_clk   (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk) begin
    acc_i <= total;
  end

  always_ff @(posedge acc_q_clk) begin
    acc_q <= total;
  end

  // Capture on the window's last second pass, else shift towards lane 0
  assign capture = pass_q & last;

  ctr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture | shift),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture) begin
      result_i <= acc_i;
      result_q <= total;
    end else begin
      result_i <= chain_i;
      result_q <= chain_q;
    end
  end

  // Keep the first half of the window in the three central lanes
  // Only these lanes may carry the carrier estimate, so the others carry no
  // registers for it. The halves are kept in every tracking window until
  // both estimates have run.
  if (HALF) begin : g_half
    logic half_clk;
    logic half_capture;

    assign half_capture = pass_q & half_in & halves;

    ctr_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (half_capture),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_i <= '0;
        half_q <= '0;
      end else begin
        half_i <= acc_i;
        half_q <= total;
      end
    end

    // Check that the half falls inside the window
    a_half_inside : assert property (@(posedge clk) disable iff (!rst_n) half_capture |-> active && !first && !last);
  end else begin : g_plain
    assign half_i = '0;
    assign half_q = '0;
  end

  a_no_capture_in_shift : assert property (@(posedge clk) disable iff (!rst_n) !(capture && shift));

endmodule
