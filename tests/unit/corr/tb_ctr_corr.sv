// Header correlator testbench
`timescale 1ns/1ps
module tb_ctr_corr #(
  parameter int LANES = 32
);

  localparam int DEPTH = 131072;
  localparam int EVENTS = 1024;
  localparam int RESET_RELEASE = 5;
  localparam int RESET_LEAD = 12;
  localparam int RESET_LENGTH = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        nco_valid = 1'b0;
  logic [11:0] nco_i = '0;
  logic [11:0] nco_q = '0;
  logic [15:0] smp_count = '0;
  logic        win_start = 1'b0;
  logic [2:0]  win_mode = '0;
  logic        win_halves = 1'b0;
  logic [1:0]  win_pn = '0;
  logic [13:0] win_pos = '0;
  logic [15:0] win_origin = '0;
  logic [1:0]  win_delta = '0;
  logic [15:0] frame_ref = '0;
  logic        corr_clear = 1'b0;
  logic        scan_start = 1'b0;
  logic        lanes_abort = 1'b0;
  logic        gen_valid;
  logic [31:0] gen_power;
  logic [13:0] gen_pos;
  logic        avg_valid;
  logic        scan_valid;
  logic [8:0]  scan_pos;
  logic [31:0] scan_power;
  logic        peak_valid;
  logic [9:0]  peak_rel;
  logic        peak_central;
  logic [31:0] peak_power;
  logic [31:0] peak_raw;
  logic [31:0] peak_prev;
  logic [31:0] peak_next;
  logic        peak_edge;
  logic [19:0] peak_ai;
  logic [19:0] peak_aq;
  logic [19:0] half_ai;
  logic [19:0] half_aq;
  logic [19:0] second_ai;
  logic [19:0] second_aq;
  logic        balance_late;
  logic        balance_early;
  logic        check_valid;
  logic [32:0] check_sum;
  logic [15:0] check_pos;
  logic        clear_busy;

  logic [127:0] stimulus [DEPTH];
  logic [95:0]  gen_expected [EVENTS];
  logic [31:0]  avg_expected [EVENTS];
  logic [95:0]  scan_expected [EVENTS];
  logic [319:0] peak_expected [EVENTS];
  logic [31:0]  clear_expected [EVENTS];
  logic [95:0]  check_expected [EVENTS];
  logic [31:0]  meta [10];
  string        folder;
  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;
  int           gen_seen = 0;
  int           avg_seen = 0;
  int           scan_seen = 0;
  int           peak_seen = 0;
  int           halves_seen = 0;
  int           check_seen = 0;
  int           clear_seen = 0;
  int           unit_edges = 0;
  int           quiet_checked = 0;
  int           isolation_checked = 0;
  int           isolation_errors = 0;
  logic         clear_busy_before = 1'b1;

  always #4.1665 clk = ~clk;

  ctr_corr #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .nco_valid   (nco_valid),
    .nco_i       (nco_i),
    .nco_q       (nco_q),
    .smp_count   (smp_count),
    .win_start   (win_start),
    .win_mode    (win_mode),
    .win_halves  (win_halves),
    .win_pn      (win_pn),
    .win_pos     (win_pos),
    .win_origin  (win_origin),
    .win_delta   (win_delta),
    .frame_ref   (frame_ref),
    .corr_clear  (corr_clear),
    .scan_start  (scan_start),
    .lanes_abort (lanes_abort),
    .gen_valid   (gen_valid),
    .gen_power   (gen_power),
    .gen_pos     (gen_pos),
    .avg_valid   (avg_valid),
    .scan_valid  (scan_valid),
    .scan_pos    (scan_pos),
    .scan_power  (scan_power),
    .peak_valid  (peak_valid),
    .peak_rel    (peak_rel),
    .peak_central (peak_central),
    .peak_power  (peak_power),
    .peak_raw    (peak_raw),
    .peak_prev   (peak_prev),
    .peak_next   (peak_next),
    .peak_edge   (peak_edge),
    .peak_ai     (peak_ai),
    .peak_aq     (peak_aq),
    .half_ai     (half_ai),
    .half_aq     (half_aq),
    .second_ai   (second_ai),
    .second_aq   (second_aq),
    .balance_late (balance_late),
    .balance_early (balance_early),
    .check_valid (check_valid),
    .check_sum   (check_sum),
    .check_pos   (check_pos),
    .clear_busy  (clear_busy)
  );

  // Count the unit clock's edges
  always @(posedge dut.unit_clk) begin
    unit_edges++;
  end

  task automatic check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      $error("cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // Check that no lane sees an operand outside its window
  for (genvar k = 0; k < LANES; k++) begin : g_isolation
    always @(negedge clk) begin
      if (rst_n && !dut.g_lane[k].u_lane.active) begin
        isolation_checked++;
        if (dut.g_lane[k].u_lane.operand !== '0 || dut.g_lane[k].u_lane.carry !== 1'b0) begin
          $error("cycle %0d: lane %0d operand moves outside its window", cycle, k);
          isolation_errors++;
        end
      end
    end
  end

  // Advance one cycle and end the one-cycle inputs
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;
    nco_valid = 1'b0;
    corr_clear = 1'b0;
    scan_start = 1'b0;
    lanes_abort = 1'b0;
  endtask

  // Check every report against the model, in value and cycle
  always @(negedge clk) begin
    if (rst_n) begin
      check(!$isunknown({gen_valid, avg_valid, scan_valid, peak_valid, check_valid, clear_busy}),
            "unknown control output");
      check(!$isunknown({gen_power, gen_pos, scan_pos, scan_power, peak_rel, peak_central, peak_power, peak_raw,
                         peak_prev, peak_next, peak_edge, peak_ai, peak_aq, half_ai, half_aq, second_ai, second_aq,
                         balance_late, balance_early, check_sum, check_pos}),
            "unknown result output");
      if (check_valid) begin
        if (check_seen >= meta[9]) begin
          check(1'b0, "check result beyond the expected ones");
        end else begin
          automatic logic [95:0] word = check_expected[check_seen];
          check(check_sum == word[32:0] && check_pos == word[48:33] && cycle == int'(word[95:64]),
                $sformatf("check %0d: pair power %0d position %0d cycle %0d, expected %0d %0d %0d", check_seen,
                          check_sum, signed'(check_pos), cycle, word[32:0], signed'(word[48:33]), word[95:64]));
          check_seen++;
        end
      end
      if (clear_busy_before && !clear_busy) begin
        if (clear_seen >= meta[8]) begin
          check(1'b0, "clear end beyond the expected ones");
        end else begin
          check(cycle == int'(clear_expected[clear_seen]),
                $sformatf("clear %0d ended in cycle %0d, expected %0d", clear_seen, cycle, clear_expected[clear_seen]));
          clear_seen++;
        end
      end
      clear_busy_before = clear_busy;
      if (gen_valid) begin
        if (gen_seen >= meta[1]) begin
          check(1'b0, "coarse result beyond the expected ones");
        end else begin
          automatic logic [95:0] word = gen_expected[gen_seen];
          check(gen_power == word[31:0] && gen_pos == word[45:32] && cycle == int'(word[95:64]),
                $sformatf("coarse %0d: power %0d position %0d cycle %0d, expected %0d %0d %0d", gen_seen,
                          gen_power, gen_pos, cycle, word[31:0], word[45:32], word[95:64]));
          gen_seen++;
        end
      end
      if (avg_valid) begin
        if (avg_seen >= meta[2]) begin
          check(1'b0, "averaging end beyond the expected ones");
        end else begin
          check(cycle == int'(avg_expected[avg_seen]),
                $sformatf("averaging %0d ended in cycle %0d, expected %0d", avg_seen, cycle, avg_expected[avg_seen]));
          avg_seen++;
        end
      end
      if (scan_valid) begin
        if (scan_seen >= meta[3]) begin
          check(1'b0, "scan result beyond the expected ones");
        end else begin
          automatic logic [95:0] word = scan_expected[scan_seen];
          check(scan_power == word[31:0] && scan_pos == word[40:32] && cycle == int'(word[95:64]),
                $sformatf("scan %0d: power %0d position %0d cycle %0d, expected %0d %0d %0d", scan_seen,
                          scan_power, scan_pos, cycle, word[31:0], word[40:32], word[95:64]));
          scan_seen++;
        end
      end
      if (peak_valid) begin
        if (peak_seen >= meta[4]) begin
          check(1'b0, "peak beyond the expected ones");
        end else begin
          automatic logic [319:0] word = peak_expected[peak_seen];
          check(peak_power == word[31:0] && peak_raw == word[223:192] && peak_prev == word[63:32]
                && peak_next == word[95:64]
                && peak_ai == word[115:96] && peak_aq == word[135:116] && peak_rel == word[145:136]
                && peak_edge == word[146] && cycle == int'(word[191:160]),
                $sformatf("peak %0d: rel %0d power %0d raw %0d prev %0d next %0d edge %0d ai %0d aq %0d cycle %0d, expected %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                          peak_seen, peak_rel, peak_power, peak_raw, peak_prev, peak_next, peak_edge,
                          signed'(peak_ai), signed'(peak_aq), cycle,
                          word[145:136], word[31:0], word[223:192], word[63:32], word[95:64], word[146],
                          signed'(word[115:96]), signed'(word[135:116]), word[191:160]));
          check(peak_central == word[307], $sformatf("peak %0d: central %0d, expected %0d", peak_seen,
                                                    peak_central, word[307]));
          if (word[304]) begin
            check(half_ai == word[243:224] && half_aq == word[263:244] && second_ai == word[283:264]
                  && second_aq == word[303:284] && balance_late == word[305] && balance_early == word[306],
                  $sformatf("peak %0d: halves %0d %0d and %0d %0d, late %0d early %0d, expected %0d %0d and %0d %0d, %0d %0d",
                            peak_seen, signed'(half_ai), signed'(half_aq), signed'(second_ai), signed'(second_aq),
                            balance_late, balance_early, signed'(word[243:224]), signed'(word[263:244]),
                            signed'(word[283:264]), signed'(word[303:284]), word[305], word[306]));
            halves_seen++;
          end
          peak_seen++;
        end
      end
    end
  end

  initial begin
    int target;
    int quiet_from;
    int edges_from;
    bit quiet;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/samples.hex"}, stimulus);
    if (meta[1] > 0) $readmemh({folder, "/gen.hex"}, gen_expected);
    if (meta[2] > 0) $readmemh({folder, "/avg.hex"}, avg_expected);
    if (meta[3] > 0) $readmemh({folder, "/scan.hex"}, scan_expected);
    if (meta[4] > 0) $readmemh({folder, "/peak.hex"}, peak_expected);
    if (meta[8] > 0) $readmemh({folder, "/clear.hex"}, clear_expected);
    if (meta[9] > 0) $readmemh({folder, "/check.hex"}, check_expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > DEPTH) begin
      $fatal(1, "no usable stimulus in %s", folder);
    end
    if (meta[7] != LANES) begin
      $fatal(1, "stimulus made for %0d lanes, bench has %0d", meta[7], LANES);
    end
    $display("tb_ctr_corr: %0d lanes, %0d samples, %0d coarse, %0d fine, %0d scans, %0d peaks expected",
             LANES, meta[0], meta[1], meta[2], meta[3], meta[4]);

    // Assert the reset with an edge, and release it in cycle 5
    #2;
    rst_n = 1'b0;
    repeat (RESET_RELEASE) next_cycle();
    rst_n = 1'b1;

    // Drive each sample with its record, its requests two cycles before and a
    // reset, where asked for, from twelve to eight cycles before
    target = RESET_RELEASE + int'(meta[5]);
    quiet = 1'b0;
    quiet_from = 0;
    edges_from = 0;
    for (int n = 0; n < int'(meta[0]); n++) begin
      automatic logic [127:0] word = stimulus[n];
      if (n > 0) begin
        target += int'(word[112:97]);
      end
      if (word[114]) begin
        while (cycle < target - RESET_LEAD) begin
          next_cycle();
        end
        rst_n = 1'b0;
        repeat (RESET_LENGTH) next_cycle();
        rst_n = 1'b1;
        scan_start = word[115];
        quiet = 1'b0;
      end
      while (cycle < target - 2) begin
        next_cycle();
      end
      corr_clear = word[94];
      scan_start = word[95];
      lanes_abort = word[96];
      next_cycle();
      next_cycle();
      if (quiet) begin
        quiet_checked++;
        check(unit_edges == edges_from,
              $sformatf("unit clock ran %0d times between samples %0d and %0d", unit_edges - edges_from, n - 1, n));
      end
      quiet = word[113];
      edges_from = unit_edges;
      nco_valid = 1'b1;
      nco_i = word[11:0];
      nco_q = word[23:12];
      win_start = word[24];
      win_mode = word[27:25];
      win_pn = word[29:28];
      win_pos = word[43:30];
      win_origin = word[59:44];
      win_delta = word[61:60];
      smp_count = word[77:62];
      frame_ref = word[93:78];
      win_halves = word[116];
      if (n % 5000 == 4999) begin
        $display("tb_ctr_corr: %0d samples driven, %0d coarse, %0d fine, %0d scans, %0d peaks seen",
                 n + 1, gen_seen, avg_seen, scan_seen, peak_seen);
      end
    end

    // Drain and report
    repeat (int'(meta[6])) next_cycle();
    check(gen_seen == int'(meta[1]), $sformatf("%0d coarse results, %0d expected", gen_seen, meta[1]));
    check(avg_seen == int'(meta[2]), $sformatf("%0d averaging ends, %0d expected", avg_seen, meta[2]));
    check(scan_seen == int'(meta[3]), $sformatf("%0d scans, %0d expected", scan_seen, meta[3]));
    check(peak_seen == int'(meta[4]), $sformatf("%0d peaks, %0d expected", peak_seen, meta[4]));
    check(clear_seen == int'(meta[8]), $sformatf("%0d clear ends, %0d expected", clear_seen, meta[8]));
    check(check_seen == int'(meta[9]), $sformatf("%0d check results, %0d expected", check_seen, meta[9]));
    check(isolation_errors == 0, $sformatf("%0d lane cycles with moving operands outside a window", isolation_errors));
    $display("tb_ctr_corr: %0d quiet sample gaps and %0d idle lane cycles checked", quiet_checked, isolation_checked);
    $display("tb_ctr_corr: %0d central peaks with half sums and %0d check windows checked", halves_seen, check_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors > 0) begin
      $display("tb_ctr_corr: FAIL");
    end else begin
      $display("tb_ctr_corr: PASS");
    end
    $finish;
  end

endmodule
