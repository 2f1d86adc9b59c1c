// NCO into Farrow testbench
`timescale 1ns/1ps
module tb_ctr_nco_farrow;

  localparam int LATENCY = 10;
  localparam int DEPTH = 65536;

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

  logic [127:0] stimulus [DEPTH];
  logic [63:0]  expected [DEPTH];
  logic [31:0]  meta [2];
  int           t0 [DEPTH];
  string        folder;
  int           cycle = 0;
  int           errors = 0;
  int           received = 0;
  bit           checking = 1'b0;
  logic [39:0]  observed;

  always #5 clk = ~clk;

  ctr_nco u_nco (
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

  ctr_farrow u_farrow (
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

  // Advance one cycle and clear the one-cycle inputs
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle = cycle + 1;
    in_valid = 1'b0;
    nco_restart = 1'b0;
    freq_word = $urandom();
  endtask

  assign observed = {fsym_index, fsym_header, fsym_frame_start, fsym_tracking, fsym_pn, 2'b00, fsym_i, fsym_q};

  // Compare every symbol with the sample that strobed it
  always @(negedge clk) begin
    if (checking && fsym_valid) begin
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
          $error("sample %0d: got %h, expected %h", sample, observed, word[39:0]);
          errors++;
        end
        received++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/chain_meta.hex"}, meta);
    $readmemh({folder, "/chain_stimulus.hex"}, stimulus);
    $readmemh({folder, "/chain_expected.hex"}, expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > DEPTH) begin
      $fatal(1, "no usable stimulus in %s", folder);
    end
    $display("tb_ctr_nco_farrow: %0d samples, %0d symbols expected", meta[0], meta[1]);

    // Assert reset with an edge, then leave it
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) next_cycle();

    // Drive each sample at t0 and its loop record from t0+1
    for (int n = 0; n < meta[0]; n++) begin
      automatic logic [127:0] word = stimulus[n];
      automatic int gap = int'(word[119:112]);
      automatic int target = (n == 0) ? cycle + 1 : t0[n - 1] + gap;
      while (cycle < target - 1) begin
        next_cycle();
      end
      next_cycle();
      in_valid = 1'b1;
      in_i = word[23:12];
      in_q = word[11:0];
      freq_word = word[63:32];
      nco_restart = word[120];
      t0[n] = cycle;
      next_cycle();
      smp_strobe = word[121];
      smp_mu = word[111:96];
      sym_index = word[95:83];
      sym_header = word[82];
      sym_frame_start = word[81];
      frame_tracking = word[80];
      frame_pn = word[79:78];
      if (n % 1000 == 999) begin
        $display("tb_ctr_nco_farrow: %0d samples driven, %0d symbols checked", n + 1, received);
      end
    end

    // Drain and report
    repeat (LATENCY + 4) next_cycle();
    if (received != meta[1]) begin
      $error("%0d symbols seen, %0d expected", received, meta[1]);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_ctr_nco_farrow: PASS, %0d symbols checked", received);
    end else begin
      $display("tb_ctr_nco_farrow: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
