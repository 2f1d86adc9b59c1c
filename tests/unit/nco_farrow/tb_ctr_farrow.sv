// Farrow interpolator testbench
`timescale 1ns/1ps
module tb_ctr_farrow;

  localparam int RECORD_AT = 1;
  localparam int SAMPLE_AT = 4;
  localparam int LATENCY = 10;
  localparam int DEPTH = 65536;
  localparam logic [7:0] STROBE = 8'h01;
  localparam logic [7:0] RESET = 8'h04;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               nco_valid = 1'b0;
  logic signed [11:0] nco_i = '0;
  logic signed [11:0] nco_q = '0;
  logic               smp_strobe = 1'b0;
  logic        [15:0] smp_mu = '0;
  logic        [12:0] sym_index = '0;
  logic               sym_header = 1'b0;
  logic               sym_frame_start = 1'b0;
  logic               frame_tracking = 1'b0;
  logic        [1:0]  frame_pn = '0;
  logic               fsym_valid;
  logic signed [9:0]  fsym_i;
  logic signed [9:0]  fsym_q;
  logic        [12:0] fsym_index;
  logic               fsym_header;
  logic               fsym_frame_start;
  logic               fsym_tracking;
  logic        [1:0]  fsym_pn;

  logic [111:0] stimulus [DEPTH];
  logic [63:0]  expected [DEPTH];
  logic [31:0]  meta [2];
  int           t0 [DEPTH];
  string        folder;
  int           cycle = 0;
  int           errors = 0;
  int           received = 0;
  bit           checking = 1'b0;
  logic [39:0]  held = '0;
  logic [39:0]  observed;

  always #5 clk = ~clk;

  ctr_farrow dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .nco_valid        (nco_valid),
    .nco_i            (nco_i),
    .nco_q            (nco_q),
    .smp_strobe       (smp_strobe),
    .smp_mu           (smp_mu),
    .sym_index        (sym_index),
    .sym_header       (sym_header),
    .sym_frame_start  (sym_frame_start),
    .frame_tracking   (frame_tracking),
    .frame_pn         (frame_pn),
    .fsym_valid       (fsym_valid),
    .fsym_i           (fsym_i),
    .fsym_q           (fsym_q),
    .fsym_index       (fsym_index),
    .fsym_header      (fsym_header),
    .fsym_frame_start (fsym_frame_start),
    .fsym_tracking    (fsym_tracking),
    .fsym_pn          (fsym_pn)
  );

  // Advance one cycle and end the valid pulse
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle = cycle + 1;
    nco_valid = 1'b0;
  endtask

  assign observed = {fsym_index, fsym_header, fsym_frame_start, fsym_tracking, fsym_pn, 2'b00, fsym_i, fsym_q};

  // Compare every symbol with its strobe, in time and value
  always @(negedge clk) begin
    if (!rst_n) begin
      held = '0;
    end
    if (checking && rst_n) begin
      if ($isunknown({fsym_valid, observed})) begin
        $error("cycle %0d: unknown output", cycle);
        errors++;
      end
      if (fsym_valid) begin
        if (received >= meta[1]) begin
          $error("cycle %0d: symbol beyond the expected ones", cycle);
          errors++;
        end else begin
          automatic logic [63:0] word = expected[received];
          automatic int sample = int'(word[63:40]);
          if (cycle != t0[sample] + LATENCY) begin
            $error("sample %0d: valid in cycle %0d, expected %0d", sample, cycle, t0[sample] + LATENCY);
            errors++;
          end
          if (observed !== word[39:0]) begin
            $error("sample %0d: got %h (%0d, %0d), expected %h (%0d, %0d)", sample, observed, fsym_i, fsym_q, word[39:0], signed'(word[19:10]), signed'(word[9:0]));
            errors++;
          end
          received++;
        end
        held = observed;
      end else if (observed !== held) begin
        $error("cycle %0d: output changed without valid", cycle);
        errors++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/farrow_meta.hex"}, meta);
    $readmemh({folder, "/farrow_stimulus.hex"}, stimulus);
    $readmemh({folder, "/farrow_expected.hex"}, expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > DEPTH) begin
      $fatal(1, "no usable stimulus in %s", folder);
    end
    $display("tb_ctr_farrow: %0d samples, %0d symbols expected", meta[0], meta[1]);

    // Assert reset with an edge, then leave it
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) next_cycle();

    // Give each sample its record at t0+1 and its derotated value at t0+4
    // Both change at the first cycle that the interface allows, to catch an early or late read.
    for (int n = 0; n < meta[0]; n++) begin
      automatic logic [111:0] word = stimulus[n];
      automatic logic [7:0] flags = word[111:104];
      automatic int gap = int'(word[103:96]);
      automatic int event_at = int'(word[95:88]);
      automatic int previous = (n == 0) ? cycle - SAMPLE_AT : t0[n - 1];
      automatic int target = (n == 0) ? cycle + 1 : previous + gap;
      while (cycle < target + SAMPLE_AT) begin
        next_cycle();
        if ((flags & RESET) != 0 && cycle == previous + event_at) begin
          rst_n = 1'b0;
        end
        if ((flags & RESET) != 0 && cycle == previous + event_at + 2) begin
          rst_n = 1'b1;
        end
        if (cycle == target + RECORD_AT) begin
          smp_strobe = (flags & STROBE) != 0;
          smp_mu = word[87:72];
          sym_index = word[71:59];
          sym_header = word[58];
          sym_frame_start = word[57];
          frame_tracking = word[56];
          frame_pn = word[55:54];
        end
        if (cycle == target + SAMPLE_AT) begin
          nco_valid = 1'b1;
          nco_i = word[23:12];
          nco_q = word[11:0];
        end
      end
      t0[n] = target;
      if (n % 1000 == 999) begin
        $display("tb_ctr_farrow: %0d samples driven, %0d symbols checked", n + 1, received);
      end
    end

    // Drain and report
    repeat (LATENCY + 4) next_cycle();
    if (received != meta[1]) begin
      $error("%0d symbols seen, %0d expected", received, meta[1]);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_ctr_farrow: PASS, %0d symbols checked", received);
    end else begin
      $display("tb_ctr_farrow: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
