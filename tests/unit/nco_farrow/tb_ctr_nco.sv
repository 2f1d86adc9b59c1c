// NCO and derotator testbench
`timescale 1ns/1ps
module tb_ctr_nco;

  localparam int LATENCY = 4;
  localparam int DEPTH = 65536;
  localparam logic [7:0] RESTART_WITH = 8'h01;
  localparam logic [7:0] RESTART_ALONE = 8'h02;
  localparam logic [7:0] RESET = 8'h04;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic        [31:0] freq_word = '0;
  logic               nco_restart = 1'b0;
  logic               nco_valid;
  logic signed [11:0] nco_i;
  logic signed [11:0] nco_q;

  logic [95:0] stimulus [DEPTH];
  logic [47:0] expected [DEPTH];
  logic [31:0] meta [2];
  int          t0 [DEPTH];
  string       folder;
  int          cycle = 0;
  int          errors = 0;
  int          received = 0;
  bit          checking = 1'b0;
  logic [11:0] held_i = '0;
  logic [11:0] held_q = '0;

  always #5 clk = ~clk;

  ctr_nco dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .freq_word   (freq_word),
    .nco_restart (nco_restart),
    .nco_valid   (nco_valid),
    .nco_i       (nco_i),
    .nco_q       (nco_q)
  );

  // Advance one cycle and clear the one-cycle inputs
  // The frequency word is only defined in a sample's cycle, so it carries noise elsewhere.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle = cycle + 1;
    in_valid = 1'b0;
    nco_restart = 1'b0;
    freq_word = $urandom();
  endtask

  // Compare every result with its sample, in time and value
  always @(negedge clk) begin
    if (!rst_n) begin
      held_i = '0;
      held_q = '0;
    end
    if (checking && rst_n) begin
      if ($isunknown({nco_valid, nco_i, nco_q})) begin
        $error("cycle %0d: unknown output", cycle);
        errors++;
      end
      if (nco_valid) begin
        if (received >= meta[1]) begin
          $error("cycle %0d: result beyond the expected ones", cycle);
          errors++;
        end else begin
          automatic logic [47:0] word = expected[received];
          automatic int sample = int'(word[47:24]);
          if (cycle != t0[sample] + LATENCY) begin
            $error("sample %0d: valid in cycle %0d, expected %0d", sample, cycle, t0[sample] + LATENCY);
            errors++;
          end
          if (nco_i !== word[23:12] || nco_q !== word[11:0]) begin
            $error("sample %0d: got (%0d, %0d), expected (%0d, %0d)", sample, nco_i, nco_q, signed'(word[23:12]), signed'(word[11:0]));
            errors++;
          end
          received++;
        end
        held_i = nco_i;
        held_q = nco_q;
      end else if (nco_i !== held_i || nco_q !== held_q) begin
        $error("cycle %0d: output changed without valid", cycle);
        errors++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/nco_meta.hex"}, meta);
    $readmemh({folder, "/nco_stimulus.hex"}, stimulus);
    $readmemh({folder, "/nco_expected.hex"}, expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > DEPTH) begin
      $fatal(1, "no usable stimulus in %s", folder);
    end
    $display("tb_ctr_nco: %0d samples, %0d results expected", meta[0], meta[1]);

    // Assert reset with an edge, then leave it
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) next_cycle();

    // Drive each sample after its events
    for (int n = 0; n < meta[0]; n++) begin
      automatic logic [95:0] word = stimulus[n];
      automatic logic [7:0] flags = word[95:88];
      automatic int gap = int'(word[87:80]);
      automatic int event_at = int'(word[79:72]);
      automatic int previous = (n == 0) ? cycle : t0[n - 1];
      automatic int target = (n == 0) ? cycle + 1 : previous + gap;
      while (cycle < target - 1) begin
        next_cycle();
        if ((flags & RESET) != 0 && cycle == previous + event_at) begin
          rst_n = 1'b0;
        end
        if ((flags & RESET) != 0 && cycle == previous + event_at + 2) begin
          rst_n = 1'b1;
        end
        if ((flags & RESTART_ALONE) != 0 && cycle == previous + event_at) begin
          nco_restart = 1'b1;
        end
      end
      next_cycle();
      in_valid = 1'b1;
      in_i = word[23:12];
      in_q = word[11:0];
      freq_word = word[63:32];
      nco_restart = (flags & RESTART_WITH) != 0;
      t0[n] = cycle;
      if (n % 1000 == 999) begin
        $display("tb_ctr_nco: %0d samples driven, %0d results checked", n + 1, received);
      end
    end

    // Drain and report
    repeat (LATENCY + 4) next_cycle();
    if (received != meta[1]) begin
      $error("%0d results seen, %0d expected", received, meta[1]);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_ctr_nco: PASS, %0d results checked", received);
    end else begin
      $display("tb_ctr_nco: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
